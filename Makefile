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
SRAM_LEF := build/kit/$(SRAM).lef

RTL_road_match := rtl/clock_gate.v $(wildcard rtl/road_match*.v)
RTL_falzarego_am := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/falzarego_am.json"))["files"]))')
DESIGN_falzarego_am := designs/falzarego_am.json

COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/reports.tcl

# what each level reads beyond its own files
NEEDS_road_match :=
NEEDS_falzarego_am := $(SRAM_LIB) $(SRAM_LEF) build/road_match/views/road_match.lef \
  $(foreach corner,$(CORNERS),build/road_match/views/road_match_$(corner).lib)

.PHONY: all place views check-floorplan clean
all: place

place: place-road_match place-falzarego_am

views: views-road_match

check-floorplan: check-floorplan-road_match check-floorplan-falzarego_am
.PHONY: views-road_match

# Timed run of one stage, logged beside its database. OpenROAD reads a sourced script
# only when it reaches it, so the stage runs from a copy of the flow and constraints
# taken at its start, and an edit during a long run cannot change or end it.
define run_stage
	mkdir -p $(dir $@)
	rm -rf $(dir $@)scripts
	mkdir -p $(dir $@)scripts
	cp -r flow constraints $(dir $@)scripts/
	ln -s $(CURDIR)/build $(dir $@)scripts/build
	cd $(dir $@)scripts && LEVEL=$(1) /usr/bin/time -f '$(2) %e s' -o ../time.txt \
	  $(OPENROAD) $(3) 2>&1 | tee ../$(2).log > /dev/null
	cat $(dir $@)time.txt
endef

# The macro's pin limit of 0.04 ns goes, and the library default and the SDC's limit
# apply instead.
$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@

# The macro's LEF and the partition's abstract state no antenna gate area, so the
# router's check passes nets into them that break the rule in the GDS. Each input pin
# gets the area of a small gate.
ANTENNA_PINS := sed -e '/DIRECTION INPUT ;/a\    ANTENNAGATEAREA 0.06 ;'

$(SRAM_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(@D)
	$(ANTENNA_PINS) $< > $@

# GDS streaming
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FILL_CONFIG := $(FLOW_HOME)/platforms/sky130hd/fill.json
KIT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LEF_road_match := $(KIT_LEFS)
LEF_falzarego_am := $(KIT_LEFS) $(SRAM_LEF) build/road_match/views/road_match.lef
GDS_road_match := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
GDS_falzarego_am := $(GDS_road_match) $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds \
  build/road_match/final/final.gds

# The top repairs in a second ECO stage what the first one's routing left (run r24).
# A third stage, with a wider slew margin, and a fourth, for the clock paths of late
# port registers, are built by their own targets and do not feed the final stage: run
# r25's third stage left 213 shorts over bank 2.
LAST_ECO_road_match := eco
LAST_ECO_falzarego_am := eco2
build/road_match/final/final.odb: export FINAL_FROM := $(LAST_ECO_road_match)
build/falzarego_am/final/final.odb: export FINAL_FROM := $(LAST_ECO_falzarego_am)

build/falzarego_am/eco2/falzarego_am.odb: build/falzarego_am/eco/falzarego_am.odb flow/common/eco.tcl \
  flow/common/eco2.tcl flow/common/corridors.tcl flow/common/extract.tcl \
  flow/common/routes.tcl flow/falzarego_am/settings.tcl
	$(call run_stage,falzarego_am,eco2,flow/common/eco2.tcl)

# The top's ECO stages keep the route stage's guides, and repair on global routes of a
# copy without wires (routes.tcl).
build/falzarego_am/eco/falzarego_am.odb: flow/common/routes.tcl

eco2-falzarego_am: build/falzarego_am/eco2/falzarego_am.odb
.PHONY: eco2-falzarego_am

build/falzarego_am/eco3/falzarego_am.odb: build/falzarego_am/eco2/falzarego_am.odb flow/common/eco.tcl \
  flow/common/eco3.tcl flow/common/corridors.tcl flow/common/extract.tcl \
  flow/common/routes.tcl flow/falzarego_am/settings.tcl
	$(call run_stage,falzarego_am,eco3,flow/common/eco3.tcl)

eco3-falzarego_am: build/falzarego_am/eco3/falzarego_am.odb
.PHONY: eco3-falzarego_am

build/falzarego_am/eco4/falzarego_am.odb: build/falzarego_am/eco3/falzarego_am.odb flow/common/eco.tcl \
  flow/common/eco4.tcl flow/common/corridors.tcl flow/common/extract.tcl \
  flow/common/routes.tcl flow/falzarego_am/settings.tcl
	$(call run_stage,falzarego_am,eco4,flow/common/eco4.tcl)

eco4-falzarego_am: build/falzarego_am/eco4/falzarego_am.odb
.PHONY: eco4-falzarego_am

define level_rules
build/$(1)/synth/netlist.v: $$(RTL_$(1)) $$(wildcard rtl/*.vh) $$(DESIGN_$(1)) flow/common/synth.tcl flow/common/kit.tcl \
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
  flow/common/image.tcl flow/$(1)/pins.tcl $$(wildcard flow/$(1)/array.tcl)
	$$(call run_stage,$(1),place,flow/common/place.tcl)
	DB=$$@ IMAGE=$$(@D)/$(1).png openroad -no_init -gui flow/common/image.tcl > $$(@D)/image.log 2>&1

build/$(1)/stitch/$(1).odb: build/$(1)/place/$(1).odb flow/common/stitch.tcl \
  flow/$(1)/settings.tcl $$(COMMON)
	$$(call run_stage,$(1),stitch,flow/common/stitch.tcl)

build/$(1)/cts/$(1).odb: build/$(1)/stitch/$(1).odb flow/common/cts.tcl \
  flow/$(1)/settings.tcl $$(COMMON)
	$$(call run_stage,$(1),cts,flow/common/cts.tcl)

build/$(1)/grt/$(1).odb: build/$(1)/cts/$(1).odb flow/common/grt.tcl \
  flow/$(1)/settings.tcl $$(COMMON)
	$$(call run_stage,$(1),grt,flow/common/grt.tcl)

build/$(1)/route/$(1).odb: build/$(1)/grt/$(1).odb flow/common/route.tcl
	$$(call run_stage,$(1),route,flow/common/route.tcl)

build/$(1)/eco/$(1).odb: build/$(1)/route/$(1).odb flow/common/eco.tcl flow/common/extract.tcl \
  flow/$(1)/settings.tcl
	$$(call run_stage,$(1),eco,flow/common/eco.tcl)

build/$(1)/final/final.odb: build/$(1)/$(LAST_ECO_$(1))/$(1).odb flow/common/final.tcl
	$$(call run_stage,$(1),final,flow/common/final.tcl)
	DB=$$@ IMAGE=$$(@D)/$(1).png openroad -no_init -gui flow/common/image.tcl > $$(@D)/image.log 2>&1

# GDS from the final DEF, each cell's view merged in by name
build/$(1)/final/final.gds: build/$(1)/final/final.odb $$(GDS_$(1))
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KLAYOUT_TECH) \
	  --output $$(@D)/klayout.lyt --reference-dir $$(@D) --lef-files $$(LEF_$(1))
	klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/final.def \
	  -rd in_files="$$(GDS_$(1))" -rd config_file=$$(FILL_CONFIG) -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee $$(@D)/gds.log > /dev/null
	grep -q '^\[INFO\] All LEF cells have matching GDS' $$(@D)/gds.log

# congestion map at global route
build/$(1)/grt/congestion.png: build/$(1)/grt/$(1).odb flow/common/image.tcl
	CONGESTION=1 LEVEL=$(1) DB=$$< IMAGE=$$@ openroad -no_init -gui flow/common/image.tcl > $$(@D)/congestion_image.log 2>&1
	test -s $$@

synth-$(1): build/$(1)/synth/netlist.v
floorplan-$(1): build/$(1)/floorplan/$(1).odb
pdn-$(1): build/$(1)/pdn/$(1).odb
place-$(1): build/$(1)/place/$(1).odb
stitch-$(1): build/$(1)/stitch/$(1).odb
cts-$(1): build/$(1)/cts/$(1).odb
grt-$(1): build/$(1)/grt/$(1).odb
congestion-$(1): build/$(1)/grt/congestion.png
route-$(1): build/$(1)/route/$(1).odb
eco-$(1): build/$(1)/eco/$(1).odb
final-$(1): build/$(1)/final/final.odb
gds-$(1): build/$(1)/final/final.gds

check-floorplan-$(1): build/$(1)/place/$(1).odb
	LEVEL=$(1) $$(OPENROAD) scripts/check_floorplan.tcl

.PHONY: congestion-$(1) synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) stitch-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) check-floorplan-$(1)
endef

$(foreach level,road_match falzarego_am,$(eval $(call level_rules,$(level))))

# Partition views for the top, each corner in a session of its own, from the routed and
# extracted partition. Flat timing judges both levels extracted.
ROAD_MATCH_VIEWS := build/road_match/views/road_match.lef \
  $(foreach corner,$(CORNERS),build/road_match/views/road_match_$(corner).lib)

views-road_match: $(ROAD_MATCH_VIEWS)

# The early checks at the top link the partition's views from its placement.
EARLY_VIEWS := build/road_match/early_views/road_match.lef \
  $(foreach corner,$(CORNERS),build/road_match/early_views/road_match_$(corner).lib)

VIEW_SOURCE_views := build/road_match/final/final.odb
VIEW_SOURCE_early_views := build/road_match/place/road_match.odb

.SECONDEXPANSION:
build/road_match/%/road_match.lef: $$(VIEW_SOURCE_$$*) flow/common/views.tcl
	mkdir -p $(@D)
	LEVEL=road_match VIEW_DB=$< VIEW_DIR=$(@D) $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(@D)/abstract.log > /dev/null
	$(ANTENNA_PINS) -i $@

build/road_match/views/road_match_%.lib: build/road_match/final/final.odb flow/common/views.tcl \
  constraints/road_match_func.sdc
	mkdir -p $(@D)
	LEVEL=road_match VIEW_DB=$< VIEW_DIR=$(@D) VIEW_CORNER=$* VIEW_PARASITICS=extracted \
	  $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(@D)/$*.log > /dev/null

build/road_match/early_views/road_match_%.lib: build/road_match/place/road_match.odb flow/common/views.tcl \
  constraints/road_match_func.sdc
	mkdir -p $(@D)
	LEVEL=road_match VIEW_DB=$< VIEW_DIR=$(@D) VIEW_CORNER=$* VIEW_PARASITICS=estimated \
	  $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(@D)/$*.log > /dev/null

clean:
	rm -rf build/road_match build/falzarego_am build/kit

# checks at every landing
SIGNOFF := signoff run -j 14
LIBS_CHECK := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

.PHONY: ci ci-function ci-early check-structure
ci: ci-function ci-early check-floorplan-road_match check-structure

ci-function:
	$(SIGNOFF) signoff/falzarego_am.toml --only lock,design,bench,mutants,coverage --out build/ci/falzarego_am
	$(SIGNOFF) signoff/road_match.toml --only lock,design,bench,mutants,coverage --out build/ci/road_match

ci-early: build/road_match/place/road_match.odb build/falzarego_am/synth/netlist.v $(EARLY_VIEWS)
	$(SIGNOFF) signoff/road_match.toml --early build/road_match/place/road_match.odb --out build/ci/road_match.early
	$(SIGNOFF) signoff/falzarego_am.toml -D views=early_views --early build/falzarego_am/synth/netlist.v \
	  --out build/ci/falzarego_am.early

check-structure: build/road_match/synth/netlist.v build/falzarego_am/synth/netlist.v $(EARLY_VIEWS)
	NETLIST=build/road_match/synth/netlist.v TOP=road_match LIBS="$(LIBS_CHECK)" \
	  sta -no_init -exit scripts/check_test_structure.tcl
	NETLIST=build/falzarego_am/synth/netlist.v TOP=falzarego_am \
	  LIBS="$(LIBS_CHECK) build/road_match/early_views/road_match_ss_100C_1v60.lib" \
	  sta -no_init -exit scripts/check_test_structure.tcl

# Full sign-off of both levels from a clean checkout, with the project's own checks
# beside it; make -k signoff runs them all. A level's verdict is kept in its status
# file, so that the checks that read its final netlist and parasitics still run, and
# the target fails at the end.
SIGNOFF_JOBS ?= 14
SIGNOFF_RUN := signoff run -j $(SIGNOFF_JOBS)
FINAL_road_match := build/signoff/road_match/layout/final.v
FINAL_falzarego_am := build/signoff/falzarego_am/layout/final.v
SCAN_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB)
PARTITIONS_road_match :=
PARTITIONS_falzarego_am := $(FINAL_road_match)

.PHONY: signoff signoff-road_match signoff-falzarego_am check-scan check-reset check-targets
signoff: check-scan check-reset check-targets
	grep -H . build/signoff/road_match.status build/signoff/falzarego_am.status
	test "$$(cat build/signoff/road_match.status build/signoff/falzarego_am.status)" = "$$(printf '0\n0')"

build/signoff/road_match.status: build/road_match/final/final.gds
	mkdir -p $(@D)
	$(SIGNOFF_RUN) signoff/road_match.toml --record --out build/signoff/road_match; echo $$? > $@

build/signoff/falzarego_am.status: build/falzarego_am/final/final.gds build/signoff/road_match.status
	$(SIGNOFF_RUN) signoff/falzarego_am.toml --record --out build/signoff/falzarego_am; echo $$? > $@

signoff-road_match: build/signoff/road_match.status
signoff-falzarego_am: build/signoff/falzarego_am.status

# scan chains traced through both levels, then shifted through in simulation
check-scan: build/scan/road_match/shift.log build/scan/falzarego_am/shift.log

build/scan/road_match/chains.txt: build/signoff/road_match.status
build/scan/falzarego_am/chains.txt: build/signoff/falzarego_am.status
# The chains are read with the SRAM's view, which a clean clone otherwise builds only
# for the top's stages: run r30's make stopped here after the partition's sign-off.
build/scan/%/chains.txt: scripts/scan_chains.tcl $(SRAM_LIB)
	mkdir -p $(@D)
	TOP=$* NETLIST=$(FINAL_$*) PARTITION_NETLISTS="$(PARTITIONS_$*)" LIBS="$(SCAN_LIBS)" \
	  CHAINS_FILE=$@ sta -no_init -exit scripts/scan_chains.tcl | tee $(@D)/chains.log

build/scan/%/shift.log: build/scan/%/chains.txt scripts/scan/shift.sh scripts/scan/scan_shift_tb.sv \
  scripts/reset_sim/sram_four_state.v
	TOP=$* NETLIST=$(FINAL_$*) PARTITION_NETLISTS="$(PARTITIONS_$*)" CHAINS_FILE=$< WORK=$(@D) \
	  scripts/scan/shift.sh

# four-state reset simulation of the final netlists
check-reset: build/signoff/road_match.status build/signoff/falzarego_am.status
	PARTITION_NETLIST=$(FINAL_road_match) TOP_NETLIST=$(FINAL_falzarego_am) scripts/reset_sim/run.sh

# flat timing over both levels, floorplan targets on the final layouts, the IR drop
# shares and the MBIST result of each macro
check-targets: flat-timing block-targets ir-share mbist-result
.PHONY: flat-timing block-targets ir-share mbist-result

flat-timing: build/signoff/road_match.status build/signoff/falzarego_am.status $(SRAM_LIB)
	sta -no_init -exit scripts/flat_timing.tcl

block-targets: build/road_match/final/final.odb build/falzarego_am/final/final.odb
	LEVEL=road_match $(OPENROAD) scripts/block_targets.tcl
	LEVEL=falzarego_am $(OPENROAD) scripts/block_targets.tcl

ir-share: build/signoff/road_match.status build/signoff/falzarego_am.status
	python3 scripts/ir_share.py build/signoff/falzarego_am build/signoff/road_match

mbist-result: build/signoff/falzarego_am.status
	python3 scripts/mbist_result.py build/signoff/falzarego_am/bench/run.test=bist.log
include mk/handoff.mk
