# Floorplan and scan target checks of the placed and final partition and group top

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

CHECK_PART_DEF ?= $(PART_DIR)/12_final.def
CHECK_TOP_DEF ?= $(TOP_DIR)/11_final.def
CHECK_PART_LEF ?= $(PART_DIR)/views/ccu_part.lef

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-bad
.PHONY: check-floorplan-part-final check-floorplan-top-final check-floorplan-part-bad

check-floorplan-part: $(PART_DIR)/8_placed.def
	$(CHECK_FLOORPLAN) --level part --def $< $(foreach lef,$(CHECK_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef)) \
	  --settings flow/part/settings.tcl --settings flow/part/load.tcl

check-floorplan-top: $(TOP_DIR)/7_place.def $(ABSTRACT_DIR)/ccu_part.lef
	$(CHECK_FLOORPLAN) --level top --def $< $(foreach lef,$(CHECK_LEFS) $(ABSTRACT_DIR)/ccu_part.lef,--lef $(lef)) \
	  --settings flow/top/read_design.tcl

# Final layouts
# They are named as files to read, not as prerequisites, so that a check never starts
# the place-and-route stages; a missing file fails the check.
check-floorplan-part-final:
	$(CHECK_FLOORPLAN) --level part --def $(CHECK_PART_DEF) \
	  $(foreach lef,$(CHECK_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef)) \
	  --settings flow/part/settings.tcl --settings flow/part/load.tcl

check-floorplan-top-final:
	$(CHECK_FLOORPLAN) --level top --def $(CHECK_TOP_DEF) $(foreach lef,$(CHECK_LEFS) $(CHECK_PART_LEF),--lef $(lef)) \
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

# The partition's bad case is 2:1 at almost no utilization, with its pins on the wrong edges.
BAD_PART_CASE := tests/cases/checks_floorplan_part

check-floorplan-part-bad:
	@mkdir -p $(BUILD)/checks
	$(CHECK_FLOORPLAN) --level part --def $(BAD_PART_CASE)/ccu_part.def \
	  $(foreach lef,$(CHECK_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef)) \
	  --settings flow/part/settings.tcl --settings flow/part/load.tcl > $(BUILD)/checks/floorplan_part_bad.txt; test $$? -eq 1
	@cat $(BUILD)/checks/floorplan_part_bad.txt
	@grep -v -x -F -f $(BUILD)/checks/floorplan_part_bad.txt $(BAD_PART_CASE)/expected.txt \
	  && { echo "the check missed the faults above"; exit 1; } \
	  || echo "the floorplan check fails the partition's bad case on every fault, as it must"

.DEFAULT_GOAL := $(FLOORPLAN_MK_GOAL)
