# Four-state control check and load power, simulated with poppy and timed with laypnr
# The library lists (corner_libs, MACRO_LIBS) and RTL_FILES come from tools.mk.

# Keep the includer's default goal, and its name for the bad cases' second make
POWER_MK_GOAL := $(.DEFAULT_GOAL)
POWER_MAKEFILE := $(firstword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top
SIM ?= poppy
PNR ?= laypnr
SIM_THREADS ?= 4

# Simulation sources
# The top's RTL modules other than ccu_top are libraries, so that a netlist of either
# level can stand in for its RTL. The kit models only the RVT cells, and the LVT and
# SLVT models are the RVT text with the suffix changed.
SIM_TOP_RTL := rtl/ccu_top.sv
SIM_PART_RTL := rtl/ccu_part.sv
SIM_LIBRARY_RTL := $(filter-out rtl/ccu_pkg.sv $(SIM_TOP_RTL) $(SIM_PART_RTL),$(wildcard rtl/*.sv))
SIM_BENCH := tb/ccu_l2_slice.sv tb/ccu_cluster.sv tb/ccu_ring_host.sv tb/ccu_reset_check.sv tb/ccu_tb.sv
SIM_MACROS := macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv
SIM_KIT_CELLS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SIM_CELL_DIR ?= $(BUILD)/xcheck/cells
SIM_CELLS := $(SIM_KIT_CELLS) $(SIM_CELL_DIR)/asap7_L.v $(SIM_CELL_DIR)/asap7_SL.v
SIM_OPTIONS := --timescale 1ns/1ps --threads $(SIM_THREADS)

$(SIM_CELL_DIR)/asap7_%.v: $(SIM_KIT_CELLS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# $(1) file list, $(2) top RTL or netlist, $(3) partition RTL or netlist, $(4) bench tops
sim-file-list = { echo rtl/ccu_pkg.sv tb/ccu_tb_pkg.sv; \
  printf -- '-v %s\n' $(SIM_LIBRARY_RTL) $(SIM_MACROS) $(SIM_CELLS); \
  echo $(2) $(3) $(SIM_BENCH) $(4); } > $(1)

# $(1) file list, $(2) bench top, $(3) plusargs; an RTL run without timing checks
sim-run = $(SIM) sim -f $(1) -nospecify --top $(2) $(SIM_OPTIONS) $(3)

# Four-state check
# The group bench runs from an unknown start with its own traffic, and every control
# output of the top and of each partition is checked for X and Z from the end of reset.
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_TESTS ?= workload core_reset ring_reset
XCHECK_CYCLES ?= 30000
XCHECK_FLOOR ?= 2000
XCHECK_PART_NETLIST ?= $(PART_DIR)/12_final.v
XCHECK_TOP_NETLIST ?=
XCHECK_BENCH := tb/xcheck/ccu_xcheck_part.sv tb/xcheck/ccu_xcheck_tb.sv
XCHECK_BAD_RECIPE ?= tests/cases/xcheck_bad_reset.sed
XCHECK_BAD_FILE := rtl/ccu_ring_master.sv

# $(1) run folder, $(2) file list
define xcheck-run
	@mkdir -p $(XCHECK_DIR)/$(1)
	@status=0; for test in $(XCHECK_TESTS); do \
	  $(SIM) sim -f $(2) -nospecify --top ccu_xcheck_tb $(SIM_OPTIONS) +test=$$test \
	    +xcheck_cycles=$(XCHECK_CYCLES) +xcheck_floor=$(XCHECK_FLOOR) > $(XCHECK_DIR)/$(1)/$$test.log 2>&1; \
	  simulated=$$?; \
	  grep -E '^(XCHECK|BENCH|ERROR)' $(XCHECK_DIR)/$(1)/$$test.log | sed "s/^/$(1) $$test: /"; \
	  if [ $$simulated -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1)/$$test.log; then \
	    echo "xcheck FAIL: $(1) $$test, simulator exit $$simulated"; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "xcheck PASS: $(1) $(XCHECK_TESTS)"; exit $$status
endef

.PHONY: xcheck xcheck-rtl xcheck-gate xcheck-bad xcheck-bad-caught

xcheck: xcheck-rtl xcheck-gate

xcheck-rtl: $(SIM_CELLS) $(XCHECK_BENCH)
	@mkdir -p $(XCHECK_DIR)/rtl
	@$(call sim-file-list,$(XCHECK_DIR)/rtl/files.f,$(SIM_TOP_RTL),$(SIM_PART_RTL),$(XCHECK_BENCH))
	$(call xcheck-run,rtl,$(XCHECK_DIR)/rtl/files.f)

xcheck-gate: $(SIM_CELLS) $(XCHECK_BENCH) $(XCHECK_PART_NETLIST) $(XCHECK_TOP_NETLIST)
	@mkdir -p $(XCHECK_DIR)/gate
	@$(call sim-file-list,$(XCHECK_DIR)/gate/files.f,$(or $(XCHECK_TOP_NETLIST),$(SIM_TOP_RTL)),\
	  $(XCHECK_PART_NETLIST),$(XCHECK_BENCH))
	$(call xcheck-run,gate,$(XCHECK_DIR)/gate/files.f)

# BIST on the routed netlists of both levels, in four states
BIST_TOP_NETLIST ?= $(TOP_DIR)/11_final.v

.PHONY: bist-gate

# The run goes on to the bench's own verdict, which must be BENCH PASS.
bist-gate: XCHECK_TESTS := bist
bist-gate: XCHECK_CYCLES := 400000
bist-gate: $(SIM_CELLS) $(XCHECK_BENCH) $(XCHECK_PART_NETLIST) $(BIST_TOP_NETLIST)
	@mkdir -p $(XCHECK_DIR)/bist
	@$(call sim-file-list,$(XCHECK_DIR)/bist/files.f,$(BIST_TOP_NETLIST),$(XCHECK_PART_NETLIST),$(XCHECK_BENCH))
	$(call xcheck-run,bist,$(XCHECK_DIR)/bist/files.f)
	@grep -E '^(BENCH|BIST)' $(XCHECK_DIR)/bist/bist.log
	@grep -q '^BENCH PASS' $(XCHECK_DIR)/bist/bist.log || { echo "bist FAIL: the bench gave no BENCH PASS"; exit 1; }
	@echo "bist PASS on $(BIST_TOP_NETLIST) and $(XCHECK_PART_NETLIST)"

# Bad case
# The recipe removes the reset of the ring master's error flag in a copy of its RTL,
# which leaves that output unknown until the first ring response. xcheck-bad must
# fail on it; xcheck-bad-caught passes only when it does.
$(XCHECK_DIR)/bad/ccu_ring_master.sv: $(XCHECK_BAD_FILE) $(XCHECK_BAD_RECIPE)
	@mkdir -p $(@D)
	sed -f $(XCHECK_BAD_RECIPE) $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" -eq 1 || { echo "the recipe must remove exactly one line of $<"; exit 1; }

xcheck-bad: XCHECK_TESTS := workload
xcheck-bad: $(SIM_CELLS) $(XCHECK_BENCH) $(XCHECK_DIR)/bad/ccu_ring_master.sv
	@mkdir -p $(XCHECK_DIR)/bad
	@$(call sim-file-list,$(XCHECK_DIR)/bad/files.f,$(SIM_TOP_RTL),$(SIM_PART_RTL),$(XCHECK_BENCH))
	@sed -i 's#^-v $(XCHECK_BAD_FILE)$$#-v $(XCHECK_DIR)/bad/ccu_ring_master.sv#' $(XCHECK_DIR)/bad/files.f
	@grep -q '^-v $(XCHECK_DIR)/bad/ccu_ring_master.sv$$' $(XCHECK_DIR)/bad/files.f
	$(call xcheck-run,bad,$(XCHECK_DIR)/bad/files.f)

xcheck-bad-caught:
	@mkdir -p $(XCHECK_DIR)
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) xcheck-bad > $(XCHECK_DIR)/bad.log 2>&1; status=$$?; \
	cat $(XCHECK_DIR)/bad.log; \
	test $$status -ne 0 || { echo "the four-state check passed an RTL copy without a reset"; exit 1; }; \
	grep -q '^bad workload: XCHECK unknown at .*ring_req_ready/rsp_valid/rsp_err' $(XCHECK_DIR)/bad.log \
	  || { echo "the four-state check failed the bad case, but not on the output that lost its reset"; exit 1; }; \
	echo "the four-state check fails the bad case on ring_rsp_err, as it must"

# ACQUIRE sweep bound
# Every bench test runs on the RTL with a probe in each partition's fence unit that
# counts the cycles from an ACQUIRE's advance to the last clear of its sweep. An
# advance that finds a sweep running is counted apart, since it waits for that sweep.
SWEEP_DIR ?= $(BUILD)/sweep
SWEEP_TESTS := workload two_active idle litmus collide rollover core_reset ring_reset bist models \
  random,1 random,2
SWEEP_BOUND ?= 70
SWEEP_BENCH := tb/sweep/ccu_sweep_probe.sv tb/sweep/ccu_sweep_tb.sv

.PHONY: sweep-bound sweep-bound-bad sweep-bound-bad-caught

sweep-bound: $(SIM_CELLS) $(SWEEP_BENCH)
	@mkdir -p $(SWEEP_DIR)/bound_$(SWEEP_BOUND)
	@$(call sim-file-list,$(SWEEP_DIR)/files.f,$(SIM_TOP_RTL),$(SIM_PART_RTL),$(SWEEP_BENCH))
	@status=0; for run in $(SWEEP_TESTS); do \
	  test=$${run%%,*}; seed=$${run#$$test}; seed=$${seed#,}; \
	  log=$(SWEEP_DIR)/bound_$(SWEEP_BOUND)/$$test$${seed:+_$$seed}.log; \
	  $(SIM) sim -f $(SWEEP_DIR)/files.f -nospecify --top ccu_sweep_tb $(SIM_OPTIONS) +test=$$test \
	    $${seed:++seed=$$seed} +sweep_bound=$(SWEEP_BOUND) +period_ns=1 > $$log 2>&1; \
	  simulated=$$?; \
	  grep -E '^(SWEEP|BENCH|ERROR sweep)' $$log | sed "s/^/$$run: /"; \
	  if [ $$simulated -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^SWEEP PASS' $$log; then \
	    echo "sweep FAIL: $$run, simulator exit $$simulated"; status=1; fi; \
	done; \
	worst=$$(sed -n 's/^SWEEP .* worst \([0-9]*\) cycles.*/\1/p' $(SWEEP_DIR)/bound_$(SWEEP_BOUND)/*.log | sort -n | tail -1); \
	timed=$$(sed -n 's/^SWEEP \([0-9]*\) ACQUIRE sweeps timed.*/\1/p' $(SWEEP_DIR)/bound_$(SWEEP_BOUND)/*.log | awk '{sum += $$1} END {print sum + 0}'); \
	echo "worst ACQUIRE sweep over the runs: $${worst:-none} cycles from the advance to the last clear, $$timed sweeps timed (bound $(SWEEP_BOUND))"; \
	test "$$timed" -gt 0 || { echo "sweep FAIL: no ACQUIRE sweep was timed"; status=1; }; \
	test $$status -eq 0 && echo "sweep PASS"; exit $$status

# Bad case: a bound below the sweep's own 64 sets must fail.
sweep-bound-bad:
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) sweep-bound SWEEP_BOUND=60

sweep-bound-bad-caught:
	@mkdir -p $(SWEEP_DIR)
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) sweep-bound-bad > $(SWEEP_DIR)/bad.log 2>&1; status=$$?; \
	tail -3 $(SWEEP_DIR)/bad.log; \
	test $$status -ne 0 || { echo "the sweep check passed a bound of 60 cycles"; exit 1; }; \
	grep -q 'ERROR sweep: partition' $(SWEEP_DIR)/bad.log \
	  || { echo "the sweep check failed the bad case, but not on a late sweep"; exit 1; }; \
	echo "the sweep check fails a bound of 60 cycles, as it must"

# Load power
# Each load's window comes from an RTL run of its bench test. The final netlists then
# run that test again, and the simulator writes the activity of the window and counts
# each macro's accessed cycles in it. The net activity is moved onto the cells' pins of
# each level, and laypnr reports each partition copy and the top at the typical corner.
# The top links the partitions as empty boxes, so its report holds its own cells only.
POWER_DIR ?= $(BUILD)/power
POWER_TESTS := workload two_active idle
POWER_PART_NETLIST ?= $(PART_DIR)/12_final.v
POWER_PART_SPEF ?= $(PART_DIR)/12_final.spef
POWER_TOP_NETLIST ?= $(TOP_DIR)/11_final.v
POWER_TOP_SPEF ?= $(TOP_DIR)/11_final.spef
POWER_LIBS := $(call corner_libs,TT) $(MACRO_LIBS)
POWER_DUMP := scripts/power/ccu_power_dump.sv
POWER_PINS := scripts/power/saif_pins.py
POWER_SCRIPT := scripts/power/power.tcl
POWER_RATIOS := scripts/power/power_ratios.py
POWER_PARTS := 0 1 2 3 4 5 6 7
POWER_SCOPE := ccu_power_dump/bench/dut

.PHONY: power power-bad power-bad-caught FORCE

# Layouts under test
# The run takes the netlists and parasitics as they stand and never rebuilds a layout.
# Their checksums stand in for them as a prerequisite, so that a new layout reruns
# every load and an unchanged one reruns nothing.
POWER_LAYOUTS := $(strip $(POWER_PART_NETLIST) $(POWER_PART_SPEF) $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF))
POWER_STAMP := $(POWER_DIR)/layouts.sha256

$(POWER_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(POWER_LAYOUTS) > $@.new || { echo "a netlist or SPEF of the power run is missing"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

$(POWER_DIR)/%/window.log: $(SIM_CELLS) $(RTL_FILES) $(SIM_BENCH) tests/cases/%.cfg
	@mkdir -p $(@D)
	@$(call sim-file-list,$(@D)/rtl_files.f,$(SIM_TOP_RTL),$(SIM_PART_RTL),)
	@echo "$(SIM) sim ccu_tb +test=$* -> $@"
	@$(SIM) sim -f $(@D)/rtl_files.f --top ccu_tb $(SIM_OPTIONS) +test=$* > $@.run 2>&1 \
	  || { tail -20 $@.run; exit 1; }
	@grep -q '^BENCH PASS' $@.run || { grep -E '^BENCH' $@.run; echo "the RTL run of $* failed"; exit 1; }
	@grep -E '^FIGURE .*_(start|end)_ns ' $@.run > $@.part
	@test "$$(wc -l < $@.part)" -eq 2 || { echo "the RTL run of $* marked no single load window"; exit 1; }
	@mv $@.part $@

# The simulator counts --activity-from in ticks of 1 ps.
$(POWER_DIR)/%/activity.saif $(POWER_DIR)/%/counts.txt: $(POWER_DIR)/%/window.log $(POWER_DUMP) $(SIM_CELLS) \
  $(POWER_STAMP)
	@$(call sim-file-list,$(@D)/gate_files.f,$(POWER_TOP_NETLIST),$(POWER_PART_NETLIST),$(POWER_DUMP))
	@from=$$(awk '/_start_ns /{print $$3}' $<); to=$$(awk '/_end_ns /{print $$3}' $<); \
	echo "$(SIM) sim ccu_power_dump +test=$* from $$from to $$to ns -> $(@D)/activity.saif"; \
	$(SIM) sim -f $(@D)/gate_files.f -nospecify --top ccu_power_dump $(SIM_OPTIONS) +test=$* \
	  +window_from_ns=$$from +window_to_ns=$$to --activity $(@D)/activity.saif.part \
	  --activity-scope $(subst /,.,$(POWER_SCOPE)) \
	  --activity-from $$((from * 1000)) > $(@D)/gate.log 2>&1 || { tail -20 $(@D)/gate.log; exit 1; }
	@grep -E '^POWER WINDOW .*, 0 errors so far' $(@D)/gate.log || { grep -E '^(POWER|ERROR)' $(@D)/gate.log | head; \
	  echo "the netlist run of $* did not reach its window's end cleanly"; exit 1; }
	@grep -E '^POWER (CYCLES|COUNT) ' $(@D)/gate.log > $(@D)/counts.txt || { echo "the netlist run of $* counted nothing"; exit 1; }
	@mv $(@D)/activity.saif.part $(@D)/activity.saif

$(POWER_DIR)/%/part.rpt: $(POWER_DIR)/%/activity.saif $(POWER_PINS) $(POWER_SCRIPT) $(POWER_STAMP)
	@for part in $(POWER_PARTS); do \
	  python3 $(POWER_PINS) --saif $< --scope $(POWER_SCOPE)/u_part$$part --netlist $(POWER_PART_NETLIST) \
	    --module ccu_part --clock clk_core --out $(@D)/part$$part.saif || exit 1; done > $(@D)/pins_part.log
	@echo "$(PNR) $(POWER_SCRIPT) ccu_part -> $@"
	@POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_PART_NETLIST) POWER_MODULE=ccu_part \
	  POWER_SPEF=$(POWER_PART_SPEF) POWER_SDC=constraints/ccu_part.sdc \
	  POWER_ACTIVITY="$(foreach part,$(POWER_PARTS),u_part$(part) $(@D)/part$(part).saif)" \
	  $(PNR) -exit -no_init -threads $(SIM_THREADS) $(POWER_SCRIPT) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@cat $(@D)/pins_part.log $@.log > $@

$(POWER_DIR)/%/top.rpt: $(POWER_DIR)/%/activity.saif $(POWER_PINS) $(POWER_SCRIPT) $(POWER_STAMP)
	@python3 $(POWER_PINS) --saif $< --scope $(POWER_SCOPE) --netlist $(POWER_TOP_NETLIST) --module ccu_top \
	  --clock clk_core --out $(@D)/top.saif > $(@D)/pins_top.log
	@echo "$(PNR) $(POWER_SCRIPT) ccu_top -> $@"
	@POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_TOP_NETLIST) POWER_MODULE=ccu_top \
	  POWER_SPEF=$(POWER_TOP_SPEF) POWER_SDC=constraints/ccu_top.sdc POWER_ACTIVITY="top $(@D)/top.saif" \
	  $(PNR) -exit -no_init -threads $(SIM_THREADS) $(POWER_SCRIPT) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@cat $(@D)/pins_top.log $@.log > $@

# The activity files are kept for a rerun of a report alone.
.SECONDARY: $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test)/activity.saif $(POWER_DIR)/$(test)/counts.txt)

POWER_REPORTS := $(foreach test,$(POWER_TESTS),$(POWER_DIR)/$(test)/part.rpt $(POWER_DIR)/$(test)/top.rpt \
  $(POWER_DIR)/$(test)/window.log $(POWER_DIR)/$(test)/counts.txt)

power: $(POWER_REPORTS) $(POWER_RATIOS)
	python3 $(POWER_RATIOS) --runs $(POWER_DIR) --liberty $(MACRO_LIBS) --out $(POWER_DIR)/power.txt

# Bad cases
# The first map swaps the activity of the idle and the full-load runs, so the idle
# standard-cell power is several times the full-load figure. The second recipe takes
# every toggle out of the two-of-eight activity, a window in which nothing ran, which
# would otherwise read as a low ratio. The check must fail on each.
POWER_BAD_RECIPE ?= tests/cases/power_swapped.map
POWER_QUIET_RECIPE ?= tests/cases/power_quiet.sed
POWER_QUIET_MAP ?= tests/cases/power_quiet.map
POWER_QUIET_DIR := $(POWER_DIR)/two_active_quiet

.PHONY: power-quiet

power-bad: $(POWER_REPORTS) $(POWER_RATIOS) $(POWER_BAD_RECIPE)
	python3 $(POWER_RATIOS) --runs $(POWER_DIR) --map $(POWER_BAD_RECIPE) --liberty $(MACRO_LIBS) \
	  --out $(POWER_DIR)/power_bad.txt

$(POWER_QUIET_DIR)/activity.saif: $(POWER_DIR)/two_active/activity.saif $(POWER_QUIET_RECIPE)
	@mkdir -p $(@D)
	sed -f $(POWER_QUIET_RECIPE) $< > $@.part
	@! grep -q '(TC [1-9]' $@.part || { echo "the recipe left toggles in $@"; exit 1; }
	@mv $@.part $@

$(POWER_QUIET_DIR)/window.log $(POWER_QUIET_DIR)/counts.txt: $(POWER_QUIET_DIR)/%: $(POWER_DIR)/two_active/%
	@mkdir -p $(@D)
	cp $< $@

power-quiet: $(POWER_REPORTS) $(POWER_RATIOS) $(POWER_QUIET_MAP) $(foreach file,part.rpt top.rpt window.log counts.txt,\
  $(POWER_QUIET_DIR)/$(file))
	python3 $(POWER_RATIOS) --runs $(POWER_DIR) --map $(POWER_QUIET_MAP) --liberty $(MACRO_LIBS) \
	  --out $(POWER_DIR)/power_quiet.txt

power-bad-caught:
	@mkdir -p $(POWER_DIR)
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) power-bad > $(POWER_DIR)/bad.log 2>&1; status=$$?; \
	cat $(POWER_DIR)/bad.log; \
	test $$status -ne 0 || { echo "the power check passed swapped activity files"; exit 1; }; \
	grep -q '^FAIL idle_cell_ratio_pct' $(POWER_DIR)/bad.log \
	  || { echo "the power check failed the bad case, but not on the idle ratio"; exit 1; }; \
	echo "the power check fails the swapped activity on the idle ratio, as it must"
	@$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) power-quiet > $(POWER_DIR)/quiet.log 2>&1; status=$$?; \
	cat $(POWER_DIR)/quiet.log; \
	test $$status -ne 0 || { echo "the power check passed a window without activity"; exit 1; }; \
	grep -q '^FAIL activity two_active: clock clk_core of u_part0 toggled 0 times' $(POWER_DIR)/quiet.log \
	  || { echo "the power check failed the quiet window, but not on its clock"; exit 1; }; \
	echo "the power check fails the window without activity on its clock, as it must"

.DEFAULT_GOAL := $(POWER_MK_GOAL)
