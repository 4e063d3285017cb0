# Synthesis, partition placement and equivalence rules, run from the repository root
#
# FLOW_HOME      open flow install, for the ASAP7 platform (/opt/orfs/flow)
# PLATFORM_DIR   ASAP7 platform: Liberty, LEF, setRC.tcl, make_tracks.tcl
# BUILD          every output lands below it (build)
# THREADS        threads for synthesis and placement (8)
# RTL_FILES      RTL read by synthesis, the package first
# PART_DIR       partition stages: 1_synth.v, then 2_floorplan to 12_final as .odb and .def, final.gds
# TOP_DIR        top synthesis: 1_synth.v with ccu_part as a black box
# SS_LIBS        slow-corner Liberty of the LVT, RVT and SLVT cells
# FF_LIBS        fast-corner Liberty of the same cells, for hold from the clock tree on
# MACRO_LIBS     Liberty of the three SRAM macros (typical view only)
# PART_LEFS      technology, cell and macro LEF
# SYNTH_DONT_USE cells that synthesis may not use
# PART_SDC       partition constraints, functional and shift

# Keep the includer's default goal
TOOLS_MK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 8
RTL_FILES ?= rtl/ccu_pkg.sv $(filter-out rtl/ccu_pkg.sv,$(wildcard rtl/*.sv))
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top
PART_SDC ?= constraints/ccu_part.sdc
PART_SDC_SHIFT ?= constraints/ccu_part_shift.sdc

SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck

# Libraries
NLDM := $(PLATFORM_DIR)/lib/NLDM
# $(1): the corner as the Liberty files name it
corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS ?= $(call corner_libs,SS)
FF_LIBS ?= $(call corner_libs,FF)
MACRO_LIBS ?= $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeregfile_128x64.lib
PART_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The platform's own bars (small and slow cells, scan flops and gates), flops without a
# scan twin of the same polarity, and sequential cells that the RTL never asks for.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Synthesis
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC_DIR=/opt/signoff

.PHONY: part-synth top-synth

part-synth: $(PART_DIR)/1_synth.v
top-synth: $(TOP_DIR)/1_synth.v

$(PART_DIR)/1_synth.v: $(RTL_FILES) $(PART_SDC) tools/synth.tcl
	@mkdir -p $(PART_DIR)
	@echo "$(SYNTH) tools/synth.tcl -> $@"
	@$(SYNTH_ENV) SYNTH_TOP=ccu_part SYNTH_BLACKBOX= SYNTH_OUT=$(PART_DIR) \
	  SYNTH_SDC=$(PART_SDC) \
	  $(SYNTH) tools/synth.tcl > $(PART_DIR)/1_synth.log 2>&1 || { tail -20 $(PART_DIR)/1_synth.log; exit 1; }
	@cat $(PART_DIR)/1_synth.count

$(TOP_DIR)/1_synth.v: $(RTL_FILES) constraints/ccu_top.sdc tools/synth.tcl
	@mkdir -p $(TOP_DIR)
	@echo "$(SYNTH) tools/synth.tcl -> $@"
	@$(SYNTH_ENV) SYNTH_TOP=ccu_top SYNTH_BLACKBOX=ccu_part SYNTH_OUT=$(TOP_DIR) \
	  SYNTH_SDC=constraints/ccu_top.sdc \
	  $(SYNTH) tools/synth.tcl > $(TOP_DIR)/1_synth.log 2>&1 || { tail -20 $(TOP_DIR)/1_synth.log; exit 1; }
	@cat $(TOP_DIR)/1_synth.count

# Partition stages
# Each stage reads the database of the one before and writes its own .odb and .def,
# so make restarts from the stage whose inputs changed.
PART_SETTINGS := flow/part/settings.tcl flow/part/load.tcl
PART_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" FLOW_LEFS="$(PART_LEFS)" \
  FLOW_SDC=$(PART_SDC) FLOW_SDC_SHIFT=$(PART_SDC_SHIFT)
PART_RUN = $(PART_ENV) $(PNR) -exit -no_init -threads $(THREADS)

# $(1) script, $(2) input, $(3) output stem
define part-stage
	@mkdir -p $(PART_DIR)/reports
	@echo "$(PNR) $(1) -> $(3).odb"
	@STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(PART_DIR)/reports $(PART_RUN) $(1) > $(3).log 2>&1 \
	  || { tail -30 $(3).log; exit 1; }
endef

.PHONY: part-floorplan part-taps part-pdn part-scan-swap part-gpl part-scan-stitch part-place part-def

part-floorplan: $(PART_DIR)/2_floorplan.odb
part-taps: $(PART_DIR)/3_taps.odb
part-pdn: $(PART_DIR)/4_pdn.odb
part-scan-swap: $(PART_DIR)/5_scan_swap.odb
part-gpl: $(PART_DIR)/6_gpl.odb
part-scan-stitch: $(PART_DIR)/7_scan_stitch.odb
part-place: $(PART_DIR)/8_placed.odb
part-def: $(PART_DIR)/8_placed.def

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/1_synth.v flow/part/floorplan.tcl flow/part/pins.tcl $(PART_SETTINGS) $(PART_SDC)
	$(call part-stage,flow/part/floorplan.tcl,$<,$(PART_DIR)/2_floorplan)

$(PART_DIR)/3_taps.odb: $(PART_DIR)/2_floorplan.odb flow/part/taps.tcl $(PART_SETTINGS)
	$(call part-stage,flow/part/taps.tcl,$<,$(PART_DIR)/3_taps)

$(PART_DIR)/4_pdn.odb: $(PART_DIR)/3_taps.odb flow/part/pdn.tcl $(PART_SETTINGS)
	$(call part-stage,flow/part/pdn.tcl,$<,$(PART_DIR)/4_pdn)

$(PART_DIR)/5_scan_swap.odb: $(PART_DIR)/4_pdn.odb flow/part/scan_swap.tcl $(PART_SETTINGS)
	$(call part-stage,flow/part/scan_swap.tcl,$<,$(PART_DIR)/5_scan_swap)

$(PART_DIR)/6_gpl.odb: $(PART_DIR)/5_scan_swap.odb flow/part/gpl.tcl flow/part/pins.tcl flow/common/spares.tcl \
  $(PART_SETTINGS) $(PART_SDC)
	$(call part-stage,flow/part/gpl.tcl,$<,$(PART_DIR)/6_gpl)

$(PART_DIR)/7_scan_stitch.odb: $(PART_DIR)/6_gpl.odb flow/part/scan_stitch.tcl flow/part/clock_root.tcl $(PART_SETTINGS)
	$(call part-stage,flow/part/scan_stitch.tcl,$<,$(PART_DIR)/7_scan_stitch)

$(PART_DIR)/8_placed.odb: $(PART_DIR)/7_scan_stitch.odb flow/part/dpl.tcl $(PART_SETTINGS) $(PART_SDC)
	$(call part-stage,flow/part/dpl.tcl,$<,$(PART_DIR)/8_placed)

$(PART_DIR)/8_placed.def $(PART_DIR)/8_placed.v: $(PART_DIR)/8_placed.odb
	@test -s $@

# Partition stages from the clock tree to GDS
# These open both corners, so that hold is repaired at the fast one too. The tree
# builder trades skew for slack unless bounded, and port registers must stay within
# 30 ps of the mean arrival, so the tree gets a skew bound and the platform's clock
# pin slew limit.
PART_LATE_SETTINGS := $(PART_SETTINGS) flow/part/load_corners.tcl
PART_CTS_ARGS ?= -max_skew 25 -max_sink_slew 60
PART_LATE_RUN = $(PART_ENV) FLOW_LIBS_FAST="$(FF_LIBS) $(MACRO_LIBS)" CTS_ARGS="$(PART_CTS_ARGS)" \
  $(PNR) -exit -no_init -threads $(THREADS)

# $(1) script, $(2) input, $(3) output stem
define part-late-stage
	@mkdir -p $(PART_DIR)/reports
	@echo "$(PNR) $(1) -> $(3).odb"
	@STAGE_IN=$(2) STAGE_OUT=$(3) REPORTS=$(PART_DIR)/reports $(PART_LATE_RUN) $(1) > $(3).log 2>&1 \
	  || { tail -30 $(3).log; exit 1; }
endef

.PHONY: part-cts part-grt part-route part-final part-gds

part-cts: $(PART_DIR)/9_cts.odb
part-grt: $(PART_DIR)/10_grt.odb
part-route: $(PART_DIR)/11_route.odb
part-final: $(PART_DIR)/12_final.odb
part-gds: $(PART_DIR)/final.gds

$(PART_DIR)/9_cts.odb: $(PART_DIR)/8_placed.odb flow/part/cts.tcl $(PART_LATE_SETTINGS) $(PART_SDC)
	$(call part-late-stage,flow/part/cts.tcl,$<,$(PART_DIR)/9_cts)

$(PART_DIR)/10_grt.odb: $(PART_DIR)/9_cts.odb flow/part/grt.tcl $(PART_LATE_SETTINGS) $(PART_SDC)
	$(call part-late-stage,flow/part/grt.tcl,$<,$(PART_DIR)/10_grt)

$(PART_DIR)/11_route.odb: $(PART_DIR)/10_grt.odb flow/part/route.tcl $(PART_LATE_SETTINGS)
	$(call part-late-stage,flow/part/route.tcl,$<,$(PART_DIR)/11_route)

$(PART_DIR)/12_final.odb: $(PART_DIR)/11_route.odb flow/part/final.tcl $(PART_LATE_SETTINGS) $(PART_SDC)
	$(call part-late-stage,flow/part/final.tcl,$<,$(PART_DIR)/12_final)

$(PART_DIR)/12_final.def $(PART_DIR)/12_final.v: $(PART_DIR)/12_final.odb
	@test -s $@

# Timing ECO on the routed partition
# The ECO reads the final stage's files and, where ends miss, writes them again under
# the same names, so every later step reads the repaired layout. Its run record is the
# target, written last.
.PHONY: part-eco
part-eco: $(PART_DIR)/12_final_eco.txt

$(PART_DIR)/12_final.spef: $(PART_DIR)/12_final.odb
	@test -s $@

$(PART_DIR)/12_final_eco.txt: $(PART_DIR)/12_final.odb $(PART_DIR)/12_final.spef flow/part/eco.tcl \
  flow/common/eco.tcl $(PART_LATE_SETTINGS) $(PART_SDC)
	@mkdir -p $(PART_DIR)/reports
	@echo "$(PNR) flow/part/eco.tcl -> $@"
	@STAGE_IN=$(PART_DIR)/12_final.odb STAGE_OUT=$(PART_DIR)/12_final REPORTS=$(PART_DIR)/reports ECO_RECORD=$@ \
	  $(PART_LATE_RUN) flow/part/eco.tcl > $(PART_DIR)/12_final_eco.log 2>&1 \
	  || { tail -30 $(PART_DIR)/12_final_eco.log; exit 1; }
	@cat $@

$(PART_DIR)/final.gds: $(PART_DIR)/12_final_eco.txt

# GDS, merged by KLayout with the open flow's script. The technology file names the
# LEFs relative to the DEF's folder. The macros have no layout in the platform, so
# they stay empty cells (black boxes at sign-off).
KLAYOUT ?= klayout
GDS_CELLS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_LEFS) --reference-dir $(PART_DIR)

$(PART_DIR)/final.gds: $(PART_DIR)/12_final.def $(PART_DIR)/klayout.lyt
	@echo "$(KLAYOUT) def2stream -> $@"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=ccu_part -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(PART_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PART_DIR)/final_gds.log 2>&1 \
	  || { tail -30 $(PART_DIR)/final_gds.log; exit 1; }
	@grep -c WARNING $(PART_DIR)/final_gds.log | sed 's/^/empty cells allowed: /'

# Checks on the placed partition
# The check fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro, an unconnected supply, a broken scan chain or too many SLVT cells.
.PHONY: part-gpl-check part-equiv part-eqcheck

part-gpl-check: $(PART_DIR)/8_placed.odb flow/part/check.tcl flow/part/clock_root.tcl
	@echo "$(PNR) flow/part/check.tcl on $<"
	@STAGE_IN=$< REPORTS=$(PART_DIR)/reports $(PART_RUN) flow/part/check.tcl > $(PART_DIR)/check.log 2>&1 \
	  || { tail -40 $(PART_DIR)/check.log; exit 1; }
	@tail -12 $(PART_DIR)/check.log

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs
# in the real folder with its inputs one level below. Scan shift is held off and the
# scan outputs are taken off both sides.
EQ_DIR = $(PART_DIR)/eqcheck
EQ_BUDGET_S ?= 1500

# part-equiv is the name for files outside tools/; part-eqcheck stays as its alias.
part-equiv: part-eqcheck

part-eqcheck: $(PART_DIR)/8_placed.v $(PART_DIR)/1_synth.v tools/eqcheck_job.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "$(SYNTH) ref, $(EQCHECK) in $(EQ_DIR)"
	@$(SYNTH) ref --top ccu_part $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/eqcheck_job.py --netlist $(PART_DIR)/8_placed.v --out $(EQ_DIR)/in/net.v \
	  --remove-port scan_out --job $(EQ_DIR)/job.yaml --top ccu_part --stages $(PART_DIR)/1_synth.stages \
	  --budget $(EQ_BUDGET_S) --threads $(THREADS) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib))
	@cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
	@tail -5 $(EQ_DIR)/eqcheck.log

# Tools that the checks need on the machine
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.DEFAULT_GOAL := $(TOOLS_MK_GOAL)
