# Flat timing of the group and the clock checks, run by laypnr on the final layouts
# The inputs and bad-case rule are named in scripts/checks/checks.mk.

# Keep the includer's default goal
CHECKS_TOOL_GOAL := $(.DEFAULT_GOAL)

PNR ?= laypnr
CHECK_THREADS ?= 4
CHECK_RUN = $(PNR) -exit -no_init -threads $(CHECK_THREADS)

# Flat group at one corner: the top linked with every partition copy, each with its SPEF
# $(1) corner, $(2) top netlist, $(3) top SPEF, $(4) partition netlist, $(5) partition SPEF,
# $(6) top module, $(7) partition module, $(8) partition copies
group-env = GROUP_LEFS="$(PART_LEFS)" GROUP_LIBS="$(call corner_libs,$(strip $(1))) $(MACRO_LIBS)" \
  GROUP_TOP=$(strip $(6)) GROUP_TOP_NETLIST=$(strip $(2)) GROUP_TOP_SPEF=$(strip $(3)) \
  GROUP_PART=$(strip $(7)) GROUP_PART_NETLIST=$(strip $(4)) GROUP_PART_SPEF=$(strip $(5)) \
  GROUP_PART_COUNT=$(strip $(8)) GROUP_TYPICAL_ONLY="$(CHECK_MACROS)" GROUP_UNCERTAINTY="$(CHECK_UNCERTAINTY)" \
  GROUP_OCV=$(CHECK_OCV) REPORTS=$(CHECKS_DIR)/reports
final-group = $(call group-env,$(1),$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_$(1)),$(CHECK_PART_NETLIST),\
  $(CHECK_PART_SPEF_$(1)),ccu_top,ccu_part,8)
BAD_FLAT := tests/cases/checks_flat
bad-group = $(call group-env,$(1),$(BAD_FLAT)/top.v,$(BAD_FLAT)/$(2),$(BAD_FLAT)/part.v,\
  $(BAD_FLAT)/part.spef,bad_top,bad_part,2) GROUP_PART_SDC=$(BAD_FLAT)/part.sdc GROUP_TYPICAL_ONLY=

# $(1) check name, $(2) environment, $(3) script; prints the figures and any fault
define own-check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(PNR) $(3) -> $(CHECKS_DIR)/$(1).log"
	@$(2) CHECK_NAME=$(1) $(CHECK_RUN) $(3) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E "^($(1)|FAULT|Error|clock |clk_)" $(CHECKS_DIR)/$(1).log; \
	  test $$status -eq 0 || { grep -q "^Error" $(CHECKS_DIR)/$(1).log || tail -n 5 $(CHECKS_DIR)/$(1).log; exit 1; }
endef

.PHONY: flat-timing-ss-func flat-timing-ff-func flat-timing-ss-shift flat-timing-ff-shift flat-timing-bad

# Setup is judged at SS and hold at FF, each corner in a session of its own.
flat-timing-ss-func:
	$(call own-check,flat_ss_func,$(call final-group,SS) GROUP_SDC=constraints/ccu_top.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC) CHECK_JUDGE=setup,\
	  scripts/checks/flat_timing.tcl)

flat-timing-ff-func:
	$(call own-check,flat_ff_func,$(call final-group,FF) GROUP_SDC=constraints/ccu_top.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC) CHECK_JUDGE=hold,\
	  scripts/checks/flat_timing.tcl)

flat-timing-ss-shift:
	$(call own-check,flat_ss_shift,$(call final-group,SS) GROUP_SDC=constraints/ccu_top_shift.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC_SHIFT) CHECK_JUDGE=setup,\
	  scripts/checks/flat_timing.tcl)

flat-timing-ff-shift:
	$(call own-check,flat_ff_shift,$(call final-group,FF) GROUP_SDC=constraints/ccu_top_shift.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC_SHIFT) CHECK_JUDGE=hold,\
	  scripts/checks/flat_timing.tcl)

# The hold case has a short wire into the first copy, whose registers are clocked late.
flat-timing-bad:
	$(call expect-failure,$(call bad-group,SS,top.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc CHECK_JUDGE=setup \
	  CHECK_NAME=flat_bad $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_bad.log,\
	  $(BAD_FLAT)/expected_timing.txt)
	$(call expect-failure,$(call bad-group,FF,top_hold.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc CHECK_JUDGE=hold \
	  CHECK_NAME=flat_hold_bad $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_hold_bad.log,\
	  $(BAD_FLAT)/expected_hold.txt)

# The partition's exceptions on a two-copy group with one crossing from clk_ring to
# clk_core in each copy. The group passes with the partition's SDC as it stands, and
# must fail with a copy whose crossing bound is cut to 50 ps or which holds an
# exception that cannot be set on a copy.
SDC_FLAT := tests/cases/checks_flat_sdc
sdc-group = $(call group-env,SS,$(SDC_FLAT)/top.v,$(SDC_FLAT)/top.spef,$(SDC_FLAT)/part.v,$(SDC_FLAT)/part.spef,\
  cross_top,cross_part,2) GROUP_TYPICAL_ONLY= GROUP_SDC=$(SDC_FLAT)/top.sdc GROUP_PART_SDC=$(1) CHECK_JUDGE=setup

.PHONY: flat-timing-sdc-bad

flat-timing-sdc-bad:
	@mkdir -p $(CHECKS_DIR)
	@for edit in bound unparsed; do \
	  sed -f $(SDC_FLAT)/$$edit.sed $(CHECK_PART_SDC) > $(CHECKS_DIR)/flat_sdc_$$edit.sdc; \
	  if cmp -s $(CHECK_PART_SDC) $(CHECKS_DIR)/flat_sdc_$$edit.sdc; then \
	    echo "$(SDC_FLAT)/$$edit.sed no longer changes $(CHECK_PART_SDC)"; exit 1; fi; \
	done
	@$(call sdc-group,$(CHECK_PART_SDC)) CHECK_NAME=flat_sdc_good $(CHECK_RUN) scripts/checks/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_sdc_good.log 2>&1; status=$$?; grep -E "^(flat_sdc_good|FAULT|Error)" $(CHECKS_DIR)/flat_sdc_good.log; \
	  test $$status -eq 0 || { echo "the case fails with the partition's own SDC"; exit 1; }
	$(call expect-failure,$(call sdc-group,$(CHECKS_DIR)/flat_sdc_bound.sdc) CHECK_NAME=flat_sdc_bound \
	  $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_sdc_bound.log,$(SDC_FLAT)/expected_bound.txt)
	$(call expect-failure,$(call sdc-group,$(CHECKS_DIR)/flat_sdc_unparsed.sdc) CHECK_NAME=flat_sdc_unparsed \
	  $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_sdc_unparsed.log,$(SDC_FLAT)/expected_unparsed.txt)

# Clocks
.PHONY: clock-part clock-top clock-group clock-part-bad clock-top-bad clock-group-bad

clock-part:
	$(call own-check,clock_part,CLOCK_LEVEL=part CLOCK_TOP=ccu_part CLOCK_LEFS="$(PART_LEFS)" \
	  CLOCK_LIBS="$(SS_LIBS) $(MACRO_LIBS)" CLOCK_NETLIST=$(CHECK_PART_NETLIST) CLOCK_SPEF=$(CHECK_PART_SPEF_SS) \
	  CLOCK_SDC=constraints/ccu_part.sdc CLOCK_ROOT_GATE="u_root_gate*" REPORTS=$(CHECKS_DIR)/reports,\
	  scripts/checks/clock_tree.tcl)

clock-top:
	$(call own-check,clock_top,CLOCK_LEVEL=top CLOCK_TOP=ccu_top CLOCK_LEFS="$(PART_LEFS) $(CHECK_PART_LEF)" \
	  CLOCK_LIBS="$(SS_LIBS) $(MACRO_LIBS) $(CHECK_PART_VIEW_LIB)" CLOCK_PART_VIEW_LIB=$(CHECK_PART_VIEW_LIB) \
	  CLOCK_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_SPEF=$(CHECK_TOP_SPEF_SS) CLOCK_SDC=constraints/ccu_top.sdc \
	  REPORTS=$(CHECKS_DIR)/reports,scripts/checks/clock_tree.tcl)

clock-group:
	$(call own-check,clock_group,$(call final-group,SS) GROUP_SDC=constraints/ccu_top.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC) CLOCK_LEVEL=group,\
	  scripts/checks/clock_tree.tcl)

clock-group-bad:
	$(call expect-failure,$(call bad-group,SS,top.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc CLOCK_LEVEL=group CHECK_NAME=clock_bad \
	  $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_bad.log,$(BAD_FLAT)/expected_clock.txt)

# The partition's bad case hangs its registers far behind the root gate, and the top's
# has partitions whose views put their registers late.
BAD_CLOCK := tests/cases/checks_clock

clock-part-bad:
	$(call expect-failure,CLOCK_LEVEL=part CLOCK_TOP=bad_part CLOCK_LEFS="$(PART_LEFS)" CLOCK_LIBS="$(SS_LIBS)" \
	  CLOCK_NETLIST=$(BAD_CLOCK)/part.v CLOCK_SPEF=$(BAD_CLOCK)/part.spef CLOCK_SDC=$(BAD_CLOCK)/part.sdc \
	  CLOCK_ROOT_GATE="u_root_gate*" CHECK_NAME=clock_part_bad REPORTS=$(CHECKS_DIR)/reports \
	  $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_part_bad.log,$(BAD_CLOCK)/expected_part.txt)

clock-top-bad:
	$(call expect-failure,CLOCK_LEVEL=top CLOCK_TOP=bad_top CLOCK_PART=bad_block \
	  CLOCK_LEFS="$(PART_LEFS) $(BAD_CLOCK)/block.lef" CLOCK_LIBS="$(SS_LIBS) $(BAD_CLOCK)/block.lib" \
	  CLOCK_PART_VIEW_LIB=$(BAD_CLOCK)/block.lib CLOCK_NETLIST=$(BAD_CLOCK)/top.v CLOCK_SPEF=$(BAD_CLOCK)/top.spef \
	  CLOCK_SDC=$(BAD_CLOCK)/top.sdc CHECK_NAME=clock_top_bad REPORTS=$(CHECKS_DIR)/reports \
	  $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_top_bad.log,$(BAD_CLOCK)/expected_top.txt)

.DEFAULT_GOAL := $(CHECKS_TOOL_GOAL)
