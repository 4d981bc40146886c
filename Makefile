SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := build/kit/$(SRAM)_TT_1p8V_25C.lib

RTL_road_match := rtl/clock_gate.v $(wildcard rtl/road_match*.v)
RTL_falzarego_am := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/falzarego_am.json"))["files"]))')

COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/reports.tcl

# what each level reads beyond its own files
NEEDS_road_match :=
NEEDS_falzarego_am := $(SRAM_LIB) build/road_match/views/road_match.lef \
  $(foreach corner,$(CORNERS),build/road_match/views/road_match_$(corner).lib)

.PHONY: all place views check-floorplan clean
all: place

place: place-road_match place-falzarego_am

views: views-road_match

check-floorplan: check-floorplan-road_match check-floorplan-falzarego_am
.PHONY: views-road_match

# Timed run of one stage, logged beside its database.
define run_stage
	mkdir -p $(dir $@)
	LEVEL=$(1) /usr/bin/time -f '$(2) %e s' -o $(dir $@)time.txt \
	  $(OPENROAD) $(3) 2>&1 | tee $(dir $@)$(2).log > /dev/null
	cat $(dir $@)time.txt
endef

# The macro's pin limit of 0.04 ns goes, and the library default and the SDC's limit
# apply instead.
$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

define level_rules
build/$(1)/synth/netlist.v: $$(RTL_$(1)) flow/common/synth.tcl flow/common/kit.tcl \
  flow/$(1)/settings.tcl $$(filter $$(SRAM_LIB),$$(NEEDS_$(1)))
	mkdir -p $$(@D)
	LEVEL=$(1) RTL_FILES="$$(RTL_$(1))" /usr/bin/time -f 'synth %e s' -o $$(@D)/time.txt \
	  $$(YOSYS) -q -l $$(@D)/synth.log -c flow/common/synth.tcl > /dev/null
	cat $$(@D)/time.txt

build/$(1)/floorplan/$(1).odb: build/$(1)/synth/netlist.v flow/$(1)/floorplan.tcl flow/common/scan.tcl \
  flow/$(1)/settings.tcl $$(COMMON) constraints/$(1)_func.sdc $$(NEEDS_$(1))
	$$(call run_stage,$(1),floorplan,flow/$(1)/floorplan.tcl)

build/$(1)/pdn/$(1).odb: build/$(1)/floorplan/$(1).odb flow/$(1)/pdn.tcl
	$$(call run_stage,$(1),pdn,flow/$(1)/pdn.tcl)

build/$(1)/place/$(1).odb: build/$(1)/pdn/$(1).odb flow/common/place.tcl flow/common/fanout.tcl \
  flow/common/image.tcl flow/$(1)/pins.tcl
	$$(call run_stage,$(1),place,flow/common/place.tcl)
	LEVEL=$(1) STAGE=place openroad -no_init -gui flow/common/image.tcl > $$(@D)/image.log 2>&1

synth-$(1): build/$(1)/synth/netlist.v
floorplan-$(1): build/$(1)/floorplan/$(1).odb
pdn-$(1): build/$(1)/pdn/$(1).odb
place-$(1): build/$(1)/place/$(1).odb

check-floorplan-$(1): build/$(1)/place/$(1).odb
	LEVEL=$(1) $$(OPENROAD) scripts/check_floorplan.tcl

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) check-floorplan-$(1)
endef

$(foreach level,road_match falzarego_am,$(eval $(call level_rules,$(level))))

# partition views for the top, each corner in a session of its own
ROAD_MATCH_VIEWS := build/road_match/views/road_match.lef \
  $(foreach corner,$(CORNERS),build/road_match/views/road_match_$(corner).lib)

views-road_match: $(ROAD_MATCH_VIEWS)

build/road_match/views/road_match.lef: build/road_match/place/road_match.odb flow/common/views.tcl
	$(call run_stage,road_match,abstract,flow/common/views.tcl)

build/road_match/views/road_match_%.lib: build/road_match/place/road_match.odb flow/common/views.tcl \
  constraints/road_match_func.sdc
	mkdir -p $(@D)
	LEVEL=road_match VIEW_CORNER=$* $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(@D)/$*.log > /dev/null

clean:
	rm -rf build/road_match build/falzarego_am build/kit

# checks at every landing
SIGNOFF := signoff run -j 14
LIBS_CHECK := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

.PHONY: ci ci-function ci-early check-structure
ci: ci-function ci-early check-floorplan-road_match check-structure

ci-function:
	$(SIGNOFF) signoff/falzarego_am.toml --only lock,design,bench,mutants --out build/ci/falzarego_am
	$(SIGNOFF) signoff/road_match.toml --only lock,design,bench,mutants --out build/ci/road_match

ci-early: build/road_match/place/road_match.odb build/falzarego_am/synth/netlist.v $(ROAD_MATCH_VIEWS)
	$(SIGNOFF) signoff/road_match.toml --early build/road_match/place/road_match.odb --out build/ci/road_match.early
	$(SIGNOFF) signoff/falzarego_am.toml --early build/falzarego_am/synth/netlist.v --out build/ci/falzarego_am.early

check-structure: build/road_match/synth/netlist.v build/falzarego_am/synth/netlist.v $(ROAD_MATCH_VIEWS)
	NETLIST=build/road_match/synth/netlist.v TOP=road_match LIBS="$(LIBS_CHECK)" \
	  sta -no_init -exit scripts/check_test_structure.tcl
	NETLIST=build/falzarego_am/synth/netlist.v TOP=falzarego_am \
	  LIBS="$(LIBS_CHECK) build/road_match/views/road_match_ss_100C_1v60.lib" \
	  sta -no_init -exit scripts/check_test_structure.tcl
