# Flat timing of the group and the clock checks, run by laypnr on the final layouts
# The inputs, corners and bad-case rules are named in scripts/checks/checks.mk.

# Keep the includer's default goal
CHECKS_TOOL_GOAL := $(.DEFAULT_GOAL)

PNR ?= laypnr
CHECK_THREADS ?= 4
CHECK_RUN = $(PNR) -exit -no_init -threads $(CHECK_THREADS)

# Flat group at one corner: the top linked with every partition copy, each with its SPEF
# $(1) corner, $(2) top netlist, $(3) top SPEF, $(4) partition netlist, $(5) partition SPEF,
# $(6) top module, $(7) partition module, $(8) partition copies
group-env = CHECK_CORNER=$(strip $(1)) GROUP_LEFS="$(PART_LEFS)" GROUP_LIBS="$(call corner_libs,$(strip $(1))) $(MACRO_LIBS)" \
  GROUP_TOP=$(strip $(6)) GROUP_TOP_NETLIST=$(strip $(2)) GROUP_TOP_SPEF=$(strip $(3)) \
  GROUP_PART=$(strip $(7)) GROUP_PART_NETLIST=$(strip $(4)) GROUP_PART_SPEF=$(strip $(5)) \
  GROUP_PART_COUNT=$(strip $(8)) GROUP_TYPICAL_ONLY="$(CHECK_MACROS)" GROUP_UNCERTAINTY="$(CHECK_UNCERTAINTY)" \
  GROUP_OCV=$(CHECK_OCV) REPORTS=$(CHECKS_DIR)/reports
final-group = $(call group-env,$(1),$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_$(1)),$(CHECK_PART_NETLIST),\
  $(CHECK_PART_SPEF_$(1)),ccu_top,ccu_part,8)
BAD_FLAT := tests/cases/checks_flat
bad-group = $(call group-env,$(1),$(BAD_FLAT)/top.v,$(BAD_FLAT)/$(2),$(BAD_FLAT)/part.v,\
  $(BAD_FLAT)/part.spef,bad_top,bad_part,2) GROUP_PART_SDC=$(BAD_FLAT)/part.sdc GROUP_TYPICAL_ONLY=

# One level alone at one corner
# $(1) corner, $(2) module, $(3) netlist, $(4) SPEF, $(5) SDC
part-clock-env = CHECK_CORNER=$(strip $(1)) CLOCK_LEVEL=part CLOCK_TOP=$(strip $(2)) CLOCK_LEFS="$(PART_LEFS)" \
  CLOCK_LIBS="$(call corner_libs,$(strip $(1))) $(MACRO_LIBS)" CLOCK_NETLIST=$(strip $(3)) CLOCK_SPEF=$(strip $(4)) \
  CLOCK_SDC=$(strip $(5)) CLOCK_ROOT_GATE="u_root_gate*" REPORTS=$(CHECKS_DIR)/reports
# $(1) corner, $(2) module, $(3) netlist, $(4) SPEF, $(5) SDC, $(6) partition's timing view of the corner,
# $(7) partition's abstract
top-clock-env = CHECK_CORNER=$(strip $(1)) CLOCK_LEVEL=top CLOCK_TOP=$(strip $(2)) CLOCK_LEFS="$(PART_LEFS) $(strip $(7))" \
  CLOCK_LIBS="$(call corner_libs,$(strip $(1))) $(MACRO_LIBS) $(strip $(6))" CLOCK_PART_VIEW_LIB=$(strip $(6)) \
  CLOCK_NETLIST=$(strip $(3)) CLOCK_SPEF=$(strip $(4)) CLOCK_SDC=$(strip $(5)) REPORTS=$(CHECKS_DIR)/reports

# $(1) check name, $(2) environment, $(3) script; prints the figures and any fault
define own-check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(PNR) $(3) -> $(CHECKS_DIR)/$(1).log"
	@$(2) CHECK_NAME=$(1) $(CHECK_RUN) $(3) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E "^($(1)|FAULT|Error|clock |clk_)" $(CHECKS_DIR)/$(1).log; \
	  test $$status -eq 0 || { grep -q "^Error" $(CHECKS_DIR)/$(1).log || tail -n 5 $(CHECKS_DIR)/$(1).log; exit 1; }
endef

# $(1) targets, run one after the other; every one runs, and any failure fails the whole
define run-corners
	@failed=0; for target in $(1); do $(CHECKS_MAKE) $$target || failed=1; done; exit $$failed
endef

# Flat timing, one corner and mode a session, each judging setup and hold
FLAT_FUNC_CHECKS := $(filter %-func,$(FLAT_TIMING_CHECKS))
FLAT_SHIFT_CHECKS := $(filter %-shift,$(FLAT_TIMING_CHECKS))

.PHONY: $(FLAT_TIMING_CHECKS) flat-timing-bad

$(FLAT_FUNC_CHECKS): flat-timing-%-func:
	$(call own-check,flat_$*_func,$(call final-group,$(call check-corner,$*)) GROUP_SDC=constraints/ccu_top.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC),scripts/checks/flat_timing.tcl)

$(FLAT_SHIFT_CHECKS): flat-timing-%-shift:
	$(call own-check,flat_$*_shift,$(call final-group,$(call check-corner,$*)) GROUP_SDC=constraints/ccu_top_shift.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC_SHIFT),scripts/checks/flat_timing.tcl)

# The setup case has a long wire into the first copy, judged at SS. The hold case has
# a short one into it, and the copies' registers are clocked late. It is judged at FF,
# and at TT and SS too, where only a session that judges hold as well as setup sees it.
flat-timing-bad:
	$(call expect-failure,$(call bad-group,SS,top.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc \
	  CHECK_NAME=flat_bad $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_bad.log,\
	  $(BAD_FLAT)/expected_timing.txt)
	$(call expect-failure,$(call bad-group,FF,top_hold.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc \
	  CHECK_NAME=flat_hold_bad $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_hold_bad.log,\
	  $(BAD_FLAT)/expected_hold.txt)
	$(call expect-failure,$(call bad-group,TT,top_hold.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc \
	  CHECK_NAME=flat_hold_bad_tt $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_hold_bad_tt.log,\
	  $(BAD_FLAT)/expected_hold_tt.txt)
	$(call expect-failure,$(call bad-group,SS,top_hold.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc \
	  CHECK_NAME=flat_hold_bad_ss $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_hold_bad_ss.log,\
	  $(BAD_FLAT)/expected_hold_ss.txt)

# The partition's exceptions on a two-copy group with one crossing from clk_ring to
# clk_core in each copy. The group passes with the partition's SDC as it stands, and
# must fail with a copy whose crossing bound is cut to 50 ps or which holds an
# exception that cannot be set on a copy.
SDC_FLAT := tests/cases/checks_flat_sdc
sdc-group = $(call group-env,SS,$(SDC_FLAT)/top.v,$(SDC_FLAT)/top.spef,$(SDC_FLAT)/part.v,$(SDC_FLAT)/part.spef,\
  cross_top,cross_part,2) GROUP_TYPICAL_ONLY= GROUP_SDC=$(SDC_FLAT)/top.sdc GROUP_PART_SDC=$(1)

.PHONY: flat-timing-sdc-bad

flat-timing-sdc-bad:
	@mkdir -p $(CHECKS_DIR)
	@for edit in bound unparsed; do \
	  sed -f $(SDC_FLAT)/$$edit.sed $(CHECK_PART_SDC) > $(CHECKS_DIR)/flat_sdc_$$edit.sdc; \
	  if cmp -s $(CHECK_PART_SDC) $(CHECKS_DIR)/flat_sdc_$$edit.sdc; then \
	    echo "$(SDC_FLAT)/$$edit.sed no longer changes $(CHECK_PART_SDC)"; exit 1; fi; \
	done
	$(call expect-pass,$(call sdc-group,$(CHECK_PART_SDC)) CHECK_NAME=flat_sdc_good $(CHECK_RUN) \
	  scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_sdc_good.log)
	$(call expect-failure,$(call sdc-group,$(CHECKS_DIR)/flat_sdc_bound.sdc) CHECK_NAME=flat_sdc_bound \
	  $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_sdc_bound.log,$(SDC_FLAT)/expected_bound.txt)
	$(call expect-failure,$(call sdc-group,$(CHECKS_DIR)/flat_sdc_unparsed.sdc) CHECK_NAME=flat_sdc_unparsed \
	  $(CHECK_RUN) scripts/checks/flat_timing.tcl,$(CHECKS_DIR)/flat_sdc_unparsed.log,$(SDC_FLAT)/expected_unparsed.txt)

# Clocks, one level and corner a session
CLOCK_PART_CHECKS := $(filter clock-part-%,$(CLOCK_CHECKS))
CLOCK_TOP_CHECKS := $(filter clock-top-%,$(CLOCK_CHECKS))
CLOCK_GROUP_CHECKS := $(filter clock-group-%,$(CLOCK_CHECKS))

.PHONY: $(CLOCK_CHECKS) clock-part clock-top clock-group clock-part-bad clock-top-bad clock-group-bad

$(CLOCK_PART_CHECKS): clock-part-%:
	$(call own-check,clock_part_$*,$(call part-clock-env,$(call check-corner,$*),ccu_part,$(CHECK_PART_NETLIST),\
	  $(CHECK_PART_SPEF_$(call check-corner,$*)),constraints/ccu_part.sdc),scripts/checks/clock_tree.tcl)

$(CLOCK_TOP_CHECKS): clock-top-%:
	$(call own-check,clock_top_$*,$(call top-clock-env,$(call check-corner,$*),ccu_top,$(CHECK_TOP_NETLIST),\
	  $(CHECK_TOP_SPEF_$(call check-corner,$*)),constraints/ccu_top.sdc,\
	  $(CHECK_PART_VIEW_LIB_$(call check-corner,$*)),$(CHECK_PART_LEF)),scripts/checks/clock_tree.tcl)

$(CLOCK_GROUP_CHECKS): clock-group-%:
	$(call own-check,clock_group_$*,$(call final-group,$(call check-corner,$*)) GROUP_SDC=constraints/ccu_top.sdc \
	  GROUP_PART_SDC=$(CHECK_PART_SDC) CLOCK_LEVEL=group,scripts/checks/clock_tree.tcl)

clock-part clock-top clock-group:
	$(call run-corners,$(filter $@-%,$(CLOCK_CHECKS)))

# The partition's case hangs its registers far behind the root gate, and must fail at
# SS and at FF. Every cell is faster at FF, so on one SPEF no partition can pass the
# root gate rule at SS and miss it at FF. The corner case therefore gives SS parasitics
# with short wires behind the gate, which must pass, and keeps the long ones for FF.
BAD_CLOCK := tests/cases/checks_clock

clock-part-bad:
	$(call expect-failure,$(call part-clock-env,SS,bad_part,$(BAD_CLOCK)/part.v,$(BAD_CLOCK)/part.spef,\
	  $(BAD_CLOCK)/part.sdc) CHECK_NAME=clock_part_bad $(CHECK_RUN) scripts/checks/clock_tree.tcl,\
	  $(CHECKS_DIR)/clock_part_bad.log,$(BAD_CLOCK)/expected_part.txt)
	$(call expect-pass,$(call part-clock-env,SS,bad_part,$(BAD_CLOCK)/part.v,$(BAD_CLOCK)/part_short.spef,\
	  $(BAD_CLOCK)/part.sdc) CHECK_NAME=clock_part_corner_ss $(CHECK_RUN) scripts/checks/clock_tree.tcl,\
	  $(CHECKS_DIR)/clock_part_corner_ss.log)
	$(call expect-failure,$(call part-clock-env,FF,bad_part,$(BAD_CLOCK)/part.v,$(BAD_CLOCK)/part.spef,\
	  $(BAD_CLOCK)/part.sdc) CHECK_NAME=clock_part_corner_ff $(CHECK_RUN) scripts/checks/clock_tree.tcl,\
	  $(CHECKS_DIR)/clock_part_corner_ff.log,$(BAD_CLOCK)/expected_part_ff.txt)

# The top's case has partitions whose view puts their registers late. In its corner
# case the top's registers sit at the end of a long wire, which is as slow at every
# corner, and the view's FF clock tree path is much shorter than its SS one, so the
# partitions sit early at FF alone.
bad-top-clock = $(call top-clock-env,$(1),bad_top,$(BAD_CLOCK)/top.v,$(BAD_CLOCK)/$(2),$(BAD_CLOCK)/top.sdc,\
  $(BAD_CLOCK)/block_$(1).lib,$(BAD_CLOCK)/block.lef) CLOCK_PART=bad_block

clock-top-bad:
	$(call expect-failure,$(call bad-top-clock,SS,top.spef) CHECK_NAME=clock_top_bad \
	  $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_top_bad.log,$(BAD_CLOCK)/expected_top.txt)
	$(call expect-pass,$(call bad-top-clock,SS,top_wire.spef) CHECK_NAME=clock_top_corner_ss \
	  $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_top_corner_ss.log)
	$(call expect-failure,$(call bad-top-clock,FF,top_wire.spef) CHECK_NAME=clock_top_corner_ff \
	  $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_top_corner_ff.log,$(BAD_CLOCK)/expected_top_ff.txt)

# The group's case clocks the copies' registers four buffers behind the top's. In its
# corner case the top's registers sit at the end of a wire as slow as those buffers at
# SS, and the buffers are faster at FF.
clock-group-bad:
	$(call expect-failure,$(call bad-group,SS,top.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc CLOCK_LEVEL=group CHECK_NAME=clock_bad \
	  $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_bad.log,$(BAD_FLAT)/expected_clock.txt)
	$(call expect-pass,$(call bad-group,SS,top_wire.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc CLOCK_LEVEL=group \
	  CHECK_NAME=clock_corner_ss $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_corner_ss.log)
	$(call expect-failure,$(call bad-group,FF,top_wire.spef) GROUP_SDC=$(BAD_FLAT)/top.sdc CLOCK_LEVEL=group \
	  CHECK_NAME=clock_corner_ff $(CHECK_RUN) scripts/checks/clock_tree.tcl,$(CHECKS_DIR)/clock_corner_ff.log,\
	  $(BAD_FLAT)/expected_clock_ff.txt)

.DEFAULT_GOAL := $(CHECKS_TOOL_GOAL)
