# Own checks of the final layouts: what sign-off leaves to the project

# Keep the includer's default goal
CHECKS_MK_GOAL := $(.DEFAULT_GOAL)

BUILD ?= build
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top
CHECKS_DIR ?= $(BUILD)/checks

# Corners of the clock and flat checks, one session each, as the targets name them
CHECK_CORNERS := ss tt ff
check-corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Final netlists and parasitics
# Each level's netlist and SPEF come from its routed database. The kit has one set of
# extraction rules, so every corner reads the same SPEF of a level.
CHECK_PART_NETLIST ?= $(PART_DIR)/12_final.v
CHECK_PART_SPEF ?= $(PART_DIR)/12_final.spef
CHECK_PART_SPEF_SS ?= $(CHECK_PART_SPEF)
CHECK_PART_SPEF_TT ?= $(CHECK_PART_SPEF)
CHECK_PART_SPEF_FF ?= $(CHECK_PART_SPEF)
CHECK_TOP_NETLIST ?= $(TOP_DIR)/11_final.v
CHECK_TOP_SPEF ?= $(TOP_DIR)/11_final.spef
CHECK_TOP_SPEF_SS ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_TT ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP_SPEF)

# The partition's constraints, whose path exceptions flat timing sets on every copy
CHECK_PART_SDC ?= constraints/ccu_part.sdc
CHECK_PART_SDC_SHIFT ?= constraints/ccu_part_shift.sdc

# The routed partition's timing views, as the top was built with them (its abstract,
# CHECK_PART_LEF, is named with the floorplan checks)
CHECK_PART_VIEW_LIB_SS ?= $(PART_DIR)/views/ccu_part_SS.lib
CHECK_PART_VIEW_LIB_TT ?= $(PART_DIR)/views/ccu_part_TT.lib
CHECK_PART_VIEW_LIB_FF ?= $(PART_DIR)/views/ccu_part_FF.lib
CHECK_MACROS := fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64

# Margins of sign-off for flat timing: the limits' hold and setup uncertainty (ps) and
# the on-chip variation, doubled on the macros, whose views are typical only
CHECK_UNCERTAINTY := 10 30
CHECK_OCV := 0.05

# $(1) command, $(2) its output, $(3) file of the lines that the output must contain
# The bad cases must make their check fail, and for the reasons listed.
define expect-failure
	@mkdir -p $(CHECKS_DIR)
	@$(1) > $(2) 2>&1; status=$$?; grep -E "^(FAULT|FAIL|Error)" $(2); \
	  test $$status -ne 0 || { tail -n 20 $(2); echo "the check passed a bad input"; exit 1; }
	@missing=0; while IFS= read -r line; do \
	  grep -q -F -- "$$line" $(2) || { echo "not reported: $$line"; missing=1; }; \
	done < $(3); test $$missing -eq 0
	@echo "the check fails its bad case for every listed fault, as it must"
endef

# $(1) command, $(2) its output
# The half of a corner case that must pass, so that its failure belongs to the other corner
define expect-pass
	@mkdir -p $(CHECKS_DIR)
	@$(1) > $(2) 2>&1; status=$$?; grep -E "^(FAULT|Error|.* passes)" $(2); \
	  test $$status -eq 0 || { tail -n 20 $(2); echo "the check fails the half of its case that must pass"; exit 1; }
endef

# SLVT share
SLVT_LIMIT := 35
SLVT_SHARE = python3 scripts/checks/slvt_share.py --limit $(SLVT_LIMIT) $(foreach macro,$(CHECK_MACROS),--macro $(macro))

.PHONY: slvt-share slvt-share-bad

slvt-share:
	@mkdir -p $(CHECKS_DIR)
	@$(SLVT_SHARE) --top ccu_top $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) > $(CHECKS_DIR)/slvt_share.txt; \
	  status=$$?; cat $(CHECKS_DIR)/slvt_share.txt; exit $$status

slvt-share-bad:
	$(call expect-failure,$(SLVT_SHARE) --top bad_top tests/cases/checks_slvt/top.v tests/cases/checks_slvt/part.v,\
	  $(CHECKS_DIR)/slvt_share_bad.txt,tests/cases/checks_slvt/expected.txt)

# The checks run again in make, from the makefile given on the command line
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# All own checks, one line each
# They run one after the other, so that only one flat session holds memory at a time.
FLAT_TIMING_CHECKS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),flat-timing-$(corner)-$(mode)))
CLOCK_CHECKS := $(foreach level,part top group,$(foreach corner,$(CHECK_CORNERS),clock-$(level)-$(corner)))
OWN_CHECKS := $(FLAT_TIMING_CHECKS) slvt-share check-floorplan-part-final check-floorplan-top-final $(CLOCK_CHECKS)
OWN_CHECKS_BAD := flat-timing-bad flat-timing-sdc-bad clock-part-bad clock-top-bad clock-group-bad slvt-share-bad \
  check-floorplan-part-bad check-floorplan-bad

# $(1) targets
define run-each
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for check in $(1); do \
	  start=$$(date +%s); \
	  if $(CHECKS_MAKE) $$check > $(CHECKS_DIR)/$$check.make.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$check ($$(( $$(date +%s) - start )) s)"; \
	done; exit $$failed
endef

.PHONY: own-checks own-checks-bad own-checks-missing

own-checks:
	$(call run-each,$(OWN_CHECKS))

own-checks-bad:
	$(call run-each,$(OWN_CHECKS_BAD))

# Every own check must fail when one of its inputs is missing. At TT and FF the input
# is one of that corner's own, so that a corner session is seen to read its own files.
MISSING_INPUTS := flat-timing-ss-func:CHECK_TOP_SPEF_SS flat-timing-tt-func:CHECK_TOP_SPEF_TT \
  flat-timing-ff-func:CHECK_PART_NETLIST flat-timing-ss-shift:CHECK_PART_SDC_SHIFT \
  flat-timing-tt-shift:CHECK_PART_SPEF_TT flat-timing-ff-shift:CHECK_TOP_SPEF_FF \
  slvt-share:CHECK_PART_NETLIST check-floorplan-part-final:CHECK_PART_DEF \
  check-floorplan-top-final:CHECK_PART_LEF \
  clock-part-ss:CHECK_PART_SPEF_SS clock-part-tt:CHECK_PART_SPEF_TT clock-part-ff:CHECK_PART_SPEF_FF \
  clock-top-ss:CHECK_TOP_NETLIST clock-top-tt:CHECK_PART_VIEW_LIB_TT clock-top-ff:CHECK_PART_VIEW_LIB_FF \
  clock-top-ff:CHECK_TOP_SPEF_FF \
  clock-group-ss:CHECK_PART_SPEF_SS clock-group-tt:CHECK_TOP_SPEF_TT clock-group-ff:CHECK_PART_SPEF_FF

own-checks-missing:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for pair in $(MISSING_INPUTS); do \
	  check=$${pair%%:*}; variable=$${pair##*:}; \
	  log=$(CHECKS_DIR)/$$check.$$variable.missing.log; \
	  if $(CHECKS_MAKE) $$check $$variable=$(CHECKS_DIR)/missing.input > $$log 2>&1; then \
	    echo "PASS with $$variable missing: $$check"; failed=1; \
	  elif ! grep -q -F $(CHECKS_DIR)/missing.input $$log; then \
	    echo "FAIL with $$variable missing: $$check, but the log does not name the file"; failed=1; \
	  else echo "FAIL with $$variable missing: $$check, as it must"; fi; \
	done; exit $$failed

.DEFAULT_GOAL := $(CHECKS_MK_GOAL)
