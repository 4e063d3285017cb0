# Scan shift simulation of both levels with poppy

# Keep the includer's default goal
SCAN_MK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top
SIM ?= poppy

# The netlists and the stitch report are only read. They are not prerequisites, so
# these targets never start a stage of the flow, and a missing file fails the check.
SCAN_DIR ?= $(BUILD)/scan
SCAN_PART_NETLIST ?= $(PART_DIR)/12_final.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/11_final.v
SCAN_PART_STITCH ?= $(PART_DIR)/reports/scan_chains.txt
SCAN_BAD_RECIPE ?= tests/cases/scan_bad_part.edit
SCAN_BAD_TOP ?= tests/cases/scan_bad_top.v
SCAN_THREADS ?= 4
SCAN_TIME_LIMIT ?= 3600

# Cell models
# The kit models only the RVT cells. The LVT and SLVT cells behave the same, so their
# models are the RVT text with the suffix changed, written below the build folder.
SCAN_KIT_CELLS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_CELLS := $(SCAN_KIT_CELLS) $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
SCAN_MACROS := macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv
SCAN_BENCH := tb/scan/scan_shift_tb.sv
SCAN_TRACE := scripts/scan_chains.py
SCAN_INPUTS := $(SCAN_CELLS) $(SCAN_BENCH) $(SCAN_TRACE) $(SCAN_MACROS)

$(SCAN_DIR)/cells/asap7_%.v: $(SCAN_KIT_CELLS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# One check, as a shell command list
# $(1) run folder, $(2) top module, $(3) netlists, $(4) tracer options, $(5) simulator options
# It exits 0 on a pass, 1 on a broken chain, and 2 when it cannot judge (a missing
# netlist or stitch report, a netlist the tracer cannot read, a simulation without a
# verdict or out of time). A chain that the tracer finds broken is still simulated
# where it has a length.
define scan-check
mkdir -p $(SCAN_DIR)/$(1); \
for input in $(3); do \
  test -s $$input || { echo "scan shift FAIL: $(2): $$input is missing"; exit 2; }; \
done; \
echo "scan chains of $(2) in $(3)"; \
python3 $(SCAN_TRACE) trace $(foreach netlist,$(3),--netlist $(netlist)) --top $(2) $(4) \
  --report $(SCAN_DIR)/$(1)/chains.txt --plusargs $(SCAN_DIR)/$(1)/chains.args \
  --order $(SCAN_DIR)/$(1)/order.txt > $(SCAN_DIR)/$(1)/trace.log 2>&1; \
traced=$$?; cat $(SCAN_DIR)/$(1)/trace.log; \
if [ $$traced -gt 1 ]; then echo "scan shift FAIL: the chains of $(2) could not be traced"; exit 2; fi; \
printf '%s\n' $(SCAN_BENCH) $(foreach file,$(SCAN_MACROS) $(SCAN_CELLS),-v $(file)) $(3) \
  > $(SCAN_DIR)/$(1)/files.f; \
echo "$(SIM) sim $(SCAN_BENCH) on $(2)"; \
start=$$(date +%s); \
timeout $(SCAN_TIME_LIMIT) $(SIM) sim -f $(SCAN_DIR)/$(1)/files.f -f $(SCAN_DIR)/$(1)/chains.args \
  -nospecify --top scan_shift_tb --threads $(SCAN_THREADS) $(5) > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
simulated=$$?; cat $(SCAN_DIR)/$(1)/sim.log; \
echo "simulation of $(2): exit $$simulated after $$(( $$(date +%s) - start )) s"; \
if [ $$simulated -eq 0 ] && grep -q '^scan shift PASS' $(SCAN_DIR)/$(1)/sim.log; then \
  shifted=pass; \
elif [ $$simulated -eq 1 ] && grep -q '^chain [0-9]* FAIL' $(SCAN_DIR)/$(1)/sim.log; then \
  shifted=fail; \
else \
  echo "scan shift FAIL: the simulation of $(2) gave no verdict"; exit 2; \
fi; \
if [ $$traced -ne 0 ] || [ $$shifted != pass ]; then echo "scan shift FAIL: $(2), broken chains above"; exit 1; fi; \
echo "scan shift PASS: $(2)"
endef

.PHONY: scan-shift scan-part scan-top scan-top-db scan-bad scan-bad-caught scan-bad-top scan-bad-top-caught

scan-shift: scan-part scan-top

scan-part: $(SCAN_INPUTS)
	@$(call scan-check,part,ccu_part,$(SCAN_PART_NETLIST),--expect $(SCAN_PART_STITCH),)

# The top netlist holds ccu_part as a block, so the partition netlist is read with it.
# Every chain passes the partitions in ring order, eastward along the north row and
# back along the south row.
SCAN_TOP_BLOCKS := u_part0 u_part1 u_part2 u_part3 u_part7 u_part6 u_part5 u_part4

scan-top: $(SCAN_INPUTS)
	@$(call scan-check,top,ccu_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),--blocks "$(SCAN_TOP_BLOCKS)",\
	  +define+SCAN_DUT=ccu_top)

# Top from a database
# The top's stages before the final one write no netlist, so until the top is routed
# its netlist is written from a database (the placed one unless SCAN_TOP_DB names
# another) by the flow's view script, into the scan folder.
PNR ?= laypnr
SCAN_TOP_DB ?= $(TOP_DIR)/7_place.odb
SCAN_TOP_FROM_DB := $(SCAN_DIR)/top_db

scan-top-db: $(SCAN_INPUTS) flow/top/views.tcl
	@test -s $(SCAN_TOP_DB) || { echo "scan shift FAIL: ccu_top: $(SCAN_TOP_DB) is missing"; exit 2; }
	@mkdir -p $(SCAN_TOP_FROM_DB)
	@echo "$(PNR) flow/top/views.tcl on $(SCAN_TOP_DB) -> $(SCAN_TOP_FROM_DB)/ccu_top_logic.v"
	@STAGE_IN=$(SCAN_TOP_DB) VIEW_NAME=ccu_top VIEW_DIR=$(SCAN_TOP_FROM_DB) VIEW_STAGE=placed VIEW_CORNER=none \
	  VIEW_LIBS= VIEW_SDC= PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -threads $(SCAN_THREADS) -no_init -exit flow/top/views.tcl > $(SCAN_TOP_FROM_DB)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_TOP_FROM_DB)/netlist.log; exit 2; }
	@$(call scan-check,top_db,ccu_top,$(SCAN_TOP_FROM_DB)/ccu_top_logic.v $(SCAN_PART_NETLIST),\
	  --blocks "$(SCAN_TOP_BLOCKS)",+define+SCAN_DUT=ccu_top)

# Bad cases
# The recipe swaps two scan inputs in chain 1 and ties one scan enable low in chain 3,
# in a copy of the partition netlist. The trace must report chain 1 and the
# simulation chain 3.
scan-bad-netlist = $(SCAN_DIR)/bad/ccu_part.v
define scan-bad-check
test -s $(SCAN_PART_NETLIST) || { echo "scan shift FAIL: $(SCAN_PART_NETLIST) is missing"; exit 2; }; \
mkdir -p $(SCAN_DIR)/bad; \
python3 $(SCAN_TRACE) edit --netlist $(SCAN_PART_NETLIST) --top ccu_part --recipe $(SCAN_BAD_RECIPE) \
  --out $(scan-bad-netlist) || exit 2; \
$(call scan-check,bad,ccu_part,$(scan-bad-netlist),--expect $(SCAN_PART_STITCH),)
endef

scan-bad: $(SCAN_INPUTS) $(SCAN_BAD_RECIPE)
	@$(scan-bad-check)

scan-bad-caught: $(SCAN_INPUTS) $(SCAN_BAD_RECIPE)
	@mkdir -p $(SCAN_DIR)
	@( $(scan-bad-check) ) > $(SCAN_DIR)/bad.log 2>&1; status=$$?; cat $(SCAN_DIR)/bad.log; \
	test $$status -eq 1 || { echo "scan-bad ended $$status, not 1 for a broken chain"; exit 1; }; \
	grep -q '^FAIL chain 1 has [0-9]* flops, but [0-9]* were stitched into it' $(SCAN_DIR)/bad.log \
	  || { echo "the trace missed the loop in chain 1"; exit 1; }; \
	grep -q '^chain 3 FAIL' $(SCAN_DIR)/bad.log || { echo "the simulation missed chain 3"; exit 1; }; \
	echo "scan-bad fails on chains 1 and 3, as it must"

# A small top in which chain 2 runs from clk_core into clk_ring, chain 3's lockup latch
# takes clk_ring while a clk_core flop launches into it, chain 4 ends on the first stage
# of a synchronizer, and every chain passes the two blocks in the wrong order. The trace
# must report all four, and the simulation must see chain 2 come out a cycle short.
scan-bad-top-check = $(call scan-check,bad_top,scan_bad_top,$(SCAN_BAD_TOP),--blocks "u_part0 u_part1",\
  +define+SCAN_DUT=scan_bad_top)

scan-bad-top: $(SCAN_INPUTS) $(SCAN_BAD_TOP)
	@$(scan-bad-top-check)

scan-bad-top-caught: $(SCAN_INPUTS) $(SCAN_BAD_TOP)
	@mkdir -p $(SCAN_DIR)
	@( $(scan-bad-top-check) ) > $(SCAN_DIR)/bad_top.log 2>&1; status=$$?; cat $(SCAN_DIR)/bad_top.log; \
	test $$status -eq 1 || { echo "scan-bad-top ended $$status, not 1 for a broken chain"; exit 1; }; \
	grep -q '^FAIL chain 2 takes its clocks from clk_core, clk_ring, not clk_core alone' $(SCAN_DIR)/bad_top.log \
	  || { echo "the trace missed the crossing in chain 2"; exit 1; }; \
	grep -q '^FAIL chain 3: lockup latch scan_lockup_chain3_c3 is clocked from port clk_ring, but' $(SCAN_DIR)/bad_top.log \
	  || { echo "the trace missed the latch on the wrong clock in chain 3"; exit 1; }; \
	grep -q '^FAIL chain 4 ends on the first stage of a synchronizer' $(SCAN_DIR)/bad_top.log \
	  || { echo "the trace missed the end of chain 4"; exit 1; }; \
	grep -q '^FAIL chain 0 passes u_part1, u_part0, not u_part0, u_part1' $(SCAN_DIR)/bad_top.log \
	  || { echo "the trace missed the order of the blocks"; exit 1; }; \
	grep -q '^chain 2 FAIL' $(SCAN_DIR)/bad_top.log || { echo "the simulation missed chain 2"; exit 1; }; \
	echo "scan-bad-top fails on chains 0, 2, 3 and 4, as it must"

.DEFAULT_GOAL := $(SCAN_MK_GOAL)
