# Shared clock of the worst hold paths and the hold cells by path class, run by laypnr on the routed top

# Keep the includer's default goal
SHARE_MK_GOAL := $(.DEFAULT_GOAL)

PNR ?= laypnr
SHARE_THREADS ?= 4
SHARE_RUN = $(PNR) -exit -no_init -threads $(SHARE_THREADS)
SHARE_DIR ?= $(BUILD)/share

# Corners and modes, one session each
SHARE_CORNERS := ss tt ff
SHARE_MODES := func shift
share-corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
share-sdc = $(if $(filter shift,$(1)),constraints/ccu_top_shift.sdc,constraints/ccu_top.sdc)

# The routed top as its sign-off reads it, the partition by its abstract and its view
# of the session's corner
SHARE_TOP_NETLIST ?= $(TOP_DIR)/11_final.v
SHARE_TOP_SPEF ?= $(TOP_DIR)/11_final.spef
SHARE_TOP_DEF ?= $(TOP_DIR)/11_final.def
SHARE_PART_LEF ?= $(PART_DIR)/views/ccu_part.lef
share-view = $(PART_DIR)/views/ccu_part_$(call share-corner,$(1)).lib

# Records of the top's stages that the hold cell count reads
SHARE_CTS_DEF ?= $(TOP_DIR)/8_cts.def
SHARE_CTS_LOG ?= $(TOP_DIR)/8_cts.log
SHARE_GRT_LOG ?= $(TOP_DIR)/9_grt.log
SHARE_ECO_RECORD ?= $(TOP_DIR)/11_final_eco.txt

# Margins of sign-off, as flat timing takes them. The unshared clock of short paths is
# judged at SS only (ps).
SHARE_UNCERTAINTY ?= $(CHECK_UNCERTAINTY)
SHARE_OCV ?= $(CHECK_OCV)
SHARE_LIMIT := 60
SHARE_NEAR := 50
SHARE_ENDS := 20
# Scan hops between partitions pass lockup latches at the top, so they fall in the
# partition class and have no class of their own.
SHARE_CLASSES := short columns partition cluster l2 ring ports
SHARE_FILL_CELLS := FILLER*
SHARE_TAP_CELLS := TAPCELL*
SHARE_DELAY_CELLS := HB*
SHARE_SCAN_INPUT := SI
SHARE_BIN := 100

# $(1) corner (ss, tt, ff), $(2) mode
share-env = SHARE_CORNER=$(call share-corner,$(1)) SHARE_MODE=$(2) SHARE_LEFS="$(PART_LEFS) $(SHARE_PART_LEF)" \
  SHARE_LIBS="$(call corner_libs,$(call share-corner,$(1))) $(call share-view,$(1))" \
  SHARE_PART_VIEW_LIB=$(call share-view,$(1)) SHARE_TOP=ccu_top SHARE_PART=ccu_part SHARE_RING_CLOCKS=clk_ring \
  SHARE_NETLIST=$(SHARE_TOP_NETLIST) SHARE_SPEF=$(SHARE_TOP_SPEF) SHARE_DEF=$(SHARE_TOP_DEF) \
  SHARE_SDC=$(call share-sdc,$(2)) SHARE_UNCERTAINTY="$(SHARE_UNCERTAINTY)" SHARE_OCV=$(SHARE_OCV) \
  SHARE_FILL_CELLS="$(SHARE_FILL_CELLS)" SHARE_NEAR=$(SHARE_NEAR) SHARE_ENDS=$(SHARE_ENDS) \
  SHARE_CLASSES="$(SHARE_CLASSES)" REPORTS=$(SHARE_DIR)/reports
share-limit-env = $(call share-env,$(1),$(2)) $(if $(filter ss,$(1)),SHARE_LIMIT=$(SHARE_LIMIT))
hold-env = $(call share-env,$(1),$(2)) SHARE_TAP_CELLS="$(SHARE_TAP_CELLS)" SHARE_DELAY_CELLS="$(SHARE_DELAY_CELLS)" \
  SHARE_SCAN_INPUT=$(SHARE_SCAN_INPUT) SHARE_BIN=$(SHARE_BIN) SHARE_CTS_DEF=$(SHARE_CTS_DEF) \
  SHARE_CTS_LOG=$(SHARE_CTS_LOG) SHARE_GRT_LOG=$(SHARE_GRT_LOG) SHARE_ECO_RECORD=$(SHARE_ECO_RECORD)

# $(1) session name, $(2) environment, $(3) script; prints its report and verdict lines
share-session = start=$$(date +%s); rm -f $(SHARE_DIR)/reports/$(1).txt; \
  $(2) CHECK_NAME=$(1) $(SHARE_RUN) $(3) > $(SHARE_DIR)/$(1).log 2>&1; status=$$?; \
  test ! -s $(SHARE_DIR)/reports/$(1).txt || cat $(SHARE_DIR)/reports/$(1).txt; \
  grep -E "^($(1)|FAULT|FAIL|PASS|Error)" $(SHARE_DIR)/$(1).log; \
  echo "$(PNR) $(3) -> $(SHARE_DIR)/$(1).log: exit $$status after $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0

SHARE_CHECKS := $(foreach mode,$(SHARE_MODES),$(foreach corner,$(SHARE_CORNERS),clock-share-$(corner)-$(mode)))
HOLD_CELL_COUNTS := $(foreach mode,$(SHARE_MODES),$(foreach corner,$(SHARE_CORNERS),hold-cells-$(corner)-$(mode)))

.PHONY: clock-share hold-cells $(SHARE_CHECKS) $(HOLD_CELL_COUNTS) clock-share-bad

# $(1) corner, $(2) mode
define share-rules
clock-share-$(1)-$(2):
	@mkdir -p $(SHARE_DIR)/reports
	@$$(call share-session,share_$(1)_$(2),$$(call share-limit-env,$(1),$(2)),scripts/checks/clock_share.tcl)

hold-cells-$(1)-$(2):
	@mkdir -p $(SHARE_DIR)/reports
	@$$(call share-session,hold_$(1)_$(2),$$(call hold-env,$(1),$(2)),scripts/checks/hold_cells.tcl)
endef
$(foreach mode,$(SHARE_MODES),$(foreach corner,$(SHARE_CORNERS),$(eval $(call share-rules,$(corner),$(mode)))))

# Every session runs, one after the other, and any failure fails the whole.
clock-share:
	@mkdir -p $(SHARE_DIR)/reports
	@failed=0; $(foreach mode,$(SHARE_MODES),$(foreach corner,$(SHARE_CORNERS),\
	  { $(call share-session,share_$(corner)_$(mode),$(call share-limit-env,$(corner),$(mode)),scripts/checks/clock_share.tcl); } \
	  || failed=1;)) exit $$failed

hold-cells:
	@mkdir -p $(SHARE_DIR)/reports
	@failed=0; $(foreach mode,$(SHARE_MODES),$(foreach corner,$(SHARE_CORNERS),\
	  { $(call share-session,hold_$(corner)_$(mode),$(call hold-env,$(corner),$(mode)),scripts/checks/hold_cells.tcl); } \
	  || failed=1;)) exit $$failed

# Two registers 10 um apart at SS: in the good case one leaf buffer clocks both, and in
# the bad case the capturing one hangs behind five buffers of its own.
SHARE_CASE := tests/cases/checks_share
share-case-env = $(call share-env,ss,func) SHARE_LEFS="$(PART_LEFS)" SHARE_LIBS="$(call corner_libs,SS)" \
  SHARE_PART_VIEW_LIB= SHARE_PART=none SHARE_RING_CLOCKS= SHARE_TOP=share_$(1) SHARE_NETLIST=$(SHARE_CASE)/$(1).v \
  SHARE_SPEF=$(SHARE_CASE)/$(1).spef SHARE_DEF=$(SHARE_CASE)/place.def SHARE_SDC=$(SHARE_CASE)/share.sdc \
  SHARE_CLASSES=short SHARE_LIMIT=$(SHARE_LIMIT) CHECK_NAME=share_$(1)

clock-share-bad:
	@mkdir -p $(SHARE_DIR)/reports
	@$(call share-case-env,good) $(SHARE_RUN) scripts/checks/clock_share.tcl > $(SHARE_DIR)/share_good.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FAULT|Error)" $(SHARE_DIR)/share_good.log; \
	  test $$status -eq 0 || { tail -n 20 $(SHARE_DIR)/share_good.log; echo "the check fails its good case"; exit 1; }
	$(call expect-failure,$(call share-case-env,bad) $(SHARE_RUN) scripts/checks/clock_share.tcl,\
	  $(SHARE_DIR)/share_bad.log,$(SHARE_CASE)/expected.txt)

.DEFAULT_GOAL := $(SHARE_MK_GOAL)
