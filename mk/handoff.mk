# Views for chip integration, from the final databases of both levels. Each source
# folder can be named on the command line, to build the views from saved databases.
HANDOFF_DIR ?= build/handoff
HANDOFF_PARTITION ?= build/road_match/final
HANDOFF_PARTITION_VIEWS ?= build/road_match/views
HANDOFF_TOP ?= build/falzarego_am/final
HANDOFF_SCAN ?= build/scan
HANDOFF_BENCH ?= build/signoff/falzarego_am/bench

HANDOFF_MODES_road_match := func shift
HANDOFF_MODES_falzarego_am := func shift bist
HANDOFF_SOURCE_road_match := $(HANDOFF_PARTITION)
HANDOFF_SOURCE_falzarego_am := $(HANDOFF_TOP)
HANDOFF_LIBS_road_match :=
HANDOFF_LIBS_falzarego_am := $(SRAM_LIB) $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/road_match/road_match_$(corner).lib)

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .gds .v \
  $(foreach corner,$(CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES_$(1)),_$(mode).sdc))

HANDOFF_road_match := $(call handoff_views,road_match)
HANDOFF_falzarego_am := $(call handoff_views,falzarego_am) $(HANDOFF_DIR)/falzarego_am/road_match.v

# each run's time, beside its view
HANDOFF_TIME = /usr/bin/time -f '$(@F) %e s' -a -o $(@D)/time.txt

.PHONY: handoff handoff-road_match handoff-falzarego_am check-handoff check-handoff-bad pin-lists
handoff: handoff-road_match handoff-falzarego_am
handoff-road_match: $(HANDOFF_road_match)
handoff-falzarego_am: $(HANDOFF_falzarego_am)

# parasitics, GDS, netlist and SDC of either level
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE_$(1))/final.odb flow/common/extract.tcl $(COMMON)
	mkdir -p $$(@D)
	LEVEL=$(1) EXTRACT_DB=$$< EXTRACT_CORNER=$$* EXTRACT_SPEF=$$@ $$(HANDOFF_TIME) \
	  $$(OPENROAD) flow/common/extract.tcl 2>&1 | tee $$@.log > /dev/null
	test -s $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SOURCE_$(1))/final.odb
	mkdir -p $$(@D)
	cp $$(<D)/final.v $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_SOURCE_$(1))/final.odb constraints/$(1)_%.sdc \
  scripts/handoff/write_sdc.tcl $(COMMON) $(HANDOFF_LIBS_$(1)) \
  $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
	LEVEL=$(1) PARTITION_VIEWS=$(HANDOFF_DIR)/road_match HANDOFF_DB=$$< HANDOFF_SDC=constraints/$(1)_$$*.sdc \
	  HANDOFF_SPEF_DIR=$$(@D) HANDOFF_OUT=$$@ $$(HANDOFF_TIME) \
	  $$(OPENROAD) scripts/handoff/write_sdc.tcl 2>&1 | tee $$@.log > /dev/null
	test -s $$@
endef

$(foreach level,road_match falzarego_am,$(eval $(call handoff_rules,$(level))))

# The partition's abstract and Liberty views are those that the top was built against.
$(HANDOFF_DIR)/road_match/road_match.lef: $(HANDOFF_PARTITION_VIEWS)/road_match.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/road_match/road_match_%.lib: $(HANDOFF_PARTITION_VIEWS)/road_match_%.lib
	mkdir -p $(@D)
	cp $< $@

# write_abstract_lef states no antenna gate area, so each input pin of the top's abstract
# gets that of a small gate, as the partition's abstract does.
$(HANDOFF_DIR)/falzarego_am/falzarego_am.lef: $(HANDOFF_TOP)/final.odb scripts/handoff/abstract.tcl
	mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_LEF=$@ $(HANDOFF_TIME) \
	  $(OPENROAD) scripts/handoff/abstract.tcl 2>&1 | tee $@.log > /dev/null
	$(ANTENNA_PINS) -i $@

$(HANDOFF_DIR)/falzarego_am/falzarego_am_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_DIR)/falzarego_am/falzarego_am_%.spef \
  $(HANDOFF_DIR)/road_match/road_match_%.lib $(SRAM_LIB) constraints/falzarego_am_func.sdc \
  scripts/handoff/timing_model.tcl $(COMMON)
	LEVEL=falzarego_am PARTITION_VIEWS=$(HANDOFF_DIR)/road_match HANDOFF_DB=$< HANDOFF_CORNER=$* \
	  HANDOFF_SPEF=$(word 2,$^) HANDOFF_LIB=$@ $(HANDOFF_TIME) \
	  $(OPENROAD) scripts/handoff/timing_model.tcl 2>&1 | tee $@.log > /dev/null
	test -s $@

$(HANDOFF_DIR)/falzarego_am/road_match.v: $(HANDOFF_DIR)/road_match/road_match.v
	mkdir -p $(@D)
	cp $< $@

# checks of the views, then the same checks on broken copies, each of which must fail
HANDOFF_CHECK_ARGS := --def road_match=$(HANDOFF_PARTITION)/final.def --def falzarego_am=$(HANDOFF_TOP)/final.def \
  $(foreach lib,$(LIBS_CHECK),--lib $(lib))

check-handoff: handoff
	python3 scripts/handoff/check_views.py $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS) | tee $(HANDOFF_DIR)/check.log

check-handoff-bad: handoff
	scripts/handoff/check_bad_views.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/bad $(HANDOFF_CHECK_ARGS) \
	  | tee $(HANDOFF_DIR)/check_bad.log

# MBIST and scan pin lists, written to the document only when complete
PIN_LIST_RUN ?=
PIN_LIST_BENCH_RUN ?=

pin-lists: $(HANDOFF_TOP)/final.odb $(HANDOFF_PARTITION)/final.odb \
  $(HANDOFF_SCAN)/falzarego_am/chains.txt $(HANDOFF_SCAN)/road_match/chains.txt
	test -n "$(PIN_LIST_RUN)" || { echo 'name the run of the final files in PIN_LIST_RUN'; exit 1; }
	test -n "$(PIN_LIST_BENCH_RUN)" || { echo 'name the run of the bench logs in PIN_LIST_BENCH_RUN'; exit 1; }
	python3 scripts/handoff/pin_lists.py --run "$(PIN_LIST_RUN)" --top $(HANDOFF_TOP) \
	  --partition $(HANDOFF_PARTITION) --scan $(HANDOFF_SCAN) --bench $(HANDOFF_BENCH) \
	  --bench-run "$(PIN_LIST_BENCH_RUN)" > doc/pin_lists.rst.new
	mv doc/pin_lists.rst.new doc/pin_lists.rst
