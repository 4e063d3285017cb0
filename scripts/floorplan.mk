# Floorplan and scan target checks of the placed partition and group top

# Keep the includer's default goal
FLOORPLAN_MK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top
ABSTRACT_DIR ?= $(PART_DIR)/abstract

CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py
BAD_CASE := tests/cases/floorplan_bad_top

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-bad

check-floorplan-part: $(PART_DIR)/8_placed.def
	$(CHECK_FLOORPLAN) --level part --def $< $(foreach lef,$(CHECK_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef)) \
	  --settings flow/part/settings.tcl --settings flow/part/load.tcl

check-floorplan-top: $(TOP_DIR)/7_place.def $(ABSTRACT_DIR)/ccu_part.lef
	$(CHECK_FLOORPLAN) --level top --def $< $(foreach lef,$(CHECK_LEFS) $(ABSTRACT_DIR)/ccu_part.lef,--lef $(lef)) \
	  --settings flow/top/read_design.tcl

# The bad case must fail with each fault that it holds: a wrong orientation, a wide channel,
# ports on the wrong edge, signals on M8, a broken chain and a chain across two clock domains.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	$(CHECK_FLOORPLAN) --level top --def $(BAD_CASE)/ccu_top.def \
	  $(foreach lef,$(CHECK_LEFS) $(BAD_CASE)/ccu_part.lef,--lef $(lef)) \
	  --settings $(BAD_CASE)/settings.tcl > $(BUILD)/floorplan_bad.txt; test $$? -eq 1
	@cat $(BUILD)/floorplan_bad.txt
	@grep -v -x -F -f $(BUILD)/floorplan_bad.txt $(BAD_CASE)/expected.txt \
	  && { echo "the check missed the faults above"; exit 1; } \
	  || echo "the floorplan check fails the bad case on every fault, as it must"

.DEFAULT_GOAL := $(FLOORPLAN_MK_GOAL)
