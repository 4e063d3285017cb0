# Group top with laypnr: partition views, floorplan to GDS, and the top's own views
# Stages follow the top synthesis of tools.mk (1_synth.v) in the same folder.

# Keep the includer's default goal
TOP_MK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top
PNR ?= laypnr
KLAYOUT ?= klayout
TOP_THREADS ?= 4

TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_SDC ?= constraints/ccu_top.sdc
TOP_SDC_SHIFT ?= constraints/ccu_top_shift.sdc
PART_VIEW_SDC ?= constraints/ccu_part.sdc
PART_VIEW_CORNERS := SS TT FF

# Partition views
# The early views come from the placed partition with ideal clocks, so the top can be
# placed before the partition is routed. The routed views are timed on extracted wires
# with the built tree, and the top's run from its floorplan on uses them unless
# TOP_PART_VIEWS=early.
EARLY_VIEW_DIR ?= $(PART_DIR)/views_early
PART_VIEW_DIR ?= $(PART_DIR)/views
TOP_PART_VIEWS ?= routed
ABSTRACT_DIR := $(if $(filter early,$(TOP_PART_VIEWS)),$(EARLY_VIEW_DIR),$(PART_VIEW_DIR))
PART_LEF := $(ABSTRACT_DIR)/ccu_part.lef
PART_LIB := $(ABSTRACT_DIR)/ccu_part_SS.lib
PART_LIB_FAST := $(ABSTRACT_DIR)/ccu_part_FF.lib
PART_LIB_TYP := $(ABSTRACT_DIR)/ccu_part_TT.lib

# $(1) level, $(2) view folder, $(3) database, $(4) placed or routed, $(5) constraints,
# $(6) the partition's view for a level that holds it, with % for the corner
define view-rules
$(2)/$(1).lef $(2)/$(1).v $(2)/$(1)_logic.v &: $(3) flow/top/views.tcl
	@mkdir -p $(2)
	@echo "$(PNR) flow/top/views.tcl -> $(2)/$(1).lef"
	@STAGE_IN=$(3) VIEW_NAME=$(1) VIEW_DIR=$(2) VIEW_STAGE=$(4) VIEW_CORNER=none PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" VIEW_SDC=$(5) \
	  $(PNR) -threads $(TOP_THREADS) -no_init -exit flow/top/views.tcl > $(2)/abstract.log 2>&1 \
	  || { tail -30 $(2)/abstract.log; exit 1; }

$(2)/$(1)_%.lib: $(3) flow/top/views.tcl $(5) $(6)
	@mkdir -p $(2)
	@echo "$(PNR) flow/top/views.tcl -> $$@"
	@STAGE_IN=$(3) VIEW_NAME=$(1) VIEW_DIR=$(2) VIEW_STAGE=$(4) VIEW_CORNER=$$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$$(call corner_libs,$$*) $(MACRO_LIBS) $$(subst %,$$*,$(6))" VIEW_SDC=$(5) \
	  $(PNR) -threads $(TOP_THREADS) -no_init -exit flow/top/views.tcl > $(2)/timing_$$*.log 2>&1 \
	  || { tail -30 $(2)/timing_$$*.log; exit 1; }
endef

$(eval $(call view-rules,ccu_part,$(EARLY_VIEW_DIR),$(PART_DIR)/8_placed.odb,placed,$(PART_VIEW_SDC),))
$(eval $(call view-rules,ccu_part,$(PART_VIEW_DIR),$(PART_DIR)/12_final.odb,routed,$(PART_VIEW_SDC),))

$(PART_VIEW_DIR)/ccu_part_%.spef: $(PART_VIEW_DIR)/ccu_part_%.lib
	@test -s $@

.PHONY: part-views part-views-early
part-views-early: $(EARLY_VIEW_DIR)/ccu_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(EARLY_VIEW_DIR)/ccu_part_$(corner).lib)
part-views: $(PART_VIEW_DIR)/ccu_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEW_DIR)/ccu_part_$(corner).lib)

# Top stages
TOP_SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIBS ?= $(SS_LIBS)
TOP_LIBS_FAST ?= $(FF_LIBS)
TOP_LIBS_TYP ?= $(call corner_libs,TT)
TOP_MACRO_LIBS ?= $(MACRO_LIBS)
TOP_VIEWS := $(PART_LEF) $(PART_LIB)

# The tree is balanced against the partitions' insertion delay from their views, and its
# skew bound leaves room inside sign-off's 30 ps for port registers. With blocks over most
# of the core, the builder gives every level a non-default rule by default, and the wide
# trunk then took detours round the crowded spine (the top's registers 100 ps later and
# 75 ps more spread on global routes than with none).
TOP_CTS_ARGS ?= -max_skew 25 -max_sink_slew 60 -apply_ndr none

# Clock structure and scan order of the top
# TOP_CLOCK=trunk places the designed trunk and the top branch first, and the builder
# builds only the tree below the branch; TOP_CLOCK=builder has the builder build the
# whole clk_core tree, as release 1.0 did. TOP_SCAN=leaf stitches the top's flops one
# leaf tree at a time with lockup latches at the hops; TOP_SCAN=bands orders them by
# height without latches, as release 1.0 did. Build a choice other
# than the default in a folder of its own (TOP_DIR=...), since the stages' files do
# not record which was chosen.
TOP_CLOCK ?= trunk
TOP_SCAN ?= leaf
TOP_SCAN_STITCH := $(if $(filter leaf,$(TOP_SCAN)),flow/top/scan_stitch_leaf.tcl,flow/top/scan_stitch.tcl)
TOP_CLOCK_STEPS := flow/top/trunk.tcl flow/top/trunk_levels.tcl

# laypnr's own settings and steps, which the stages from the clock tree on call by name
TOP_TOOL_STEPS := tools/top_steps.tcl

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF="$(TOP_SC_LEF)" LIB_FILES="$(TOP_LIBS)" \
  LIB_FILES_FAST="$(TOP_LIBS_FAST)" LIB_FILES_TYP="$(TOP_LIBS_TYP)" PART_LIB_TYP=$(PART_LIB_TYP) TAP_CELL_NAME=TAPCELL_ASAP7_75t_R TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) PART_LIB_FAST=$(PART_LIB_FAST) \
  CTS_ARGS="$(TOP_CTS_ARGS)" TOOL_STEPS=$(TOP_TOOL_STEPS) RESULTS_DIR=$(TOP_DIR) TOP_CLOCK=$(TOP_CLOCK)
TOP_RUN = $(TOP_ENV) $(PNR) -threads $(TOP_THREADS) -no_init -exit

# $(1) script, $(2) input database or netlist, $(3) output stem
define top-stage
	@mkdir -p $(TOP_DIR)/reports
	@echo "$(PNR) $(1) > $(3).log"
	@STAGE_IN=$(2) $(TOP_RUN) $(1) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
endef

.PHONY: top-floorplan top-pdn top-scan-swap top-gpl top-scan-stitch top-place
.PHONY: top-cts top-grt top-route top-final top-gds

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan-swap: $(TOP_DIR)/4_scan_swap.odb
top-gpl: $(TOP_DIR)/5_gpl.odb
top-scan-stitch: $(TOP_DIR)/6_scan_stitch.odb
top-place: $(TOP_DIR)/7_place.odb
top-cts: $(TOP_DIR)/8_cts.odb
top-grt: $(TOP_DIR)/9_grt.odb
top-route: $(TOP_DIR)/10_route.odb
top-final: $(TOP_DIR)/11_final.odb
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_SDC) $(TOP_VIEWS)
	$(call top-stage,flow/top/floorplan.tcl,$<,$(TOP_DIR)/2_floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl flow/top/read_design.tcl
	$(call top-stage,flow/top/pdn.tcl,$<,$(TOP_DIR)/3_pdn)

$(TOP_DIR)/4_scan_swap.odb: $(TOP_DIR)/3_pdn.odb flow/top/scan_swap.tcl flow/top/read_design.tcl
	$(call top-stage,flow/top/scan_swap.tcl,$<,$(TOP_DIR)/4_scan_swap)

$(TOP_DIR)/5_gpl.odb: $(TOP_DIR)/4_scan_swap.odb flow/top/gpl.tcl flow/top/read_design.tcl flow/top/settings.tcl \
  flow/common/spares.tcl $(TOP_SDC)
	$(call top-stage,flow/top/gpl.tcl,$<,$(TOP_DIR)/5_gpl)

$(TOP_DIR)/6_scan_stitch.odb: $(TOP_DIR)/5_gpl.odb $(TOP_SCAN_STITCH) flow/part/clock_root.tcl flow/top/read_design.tcl
	$(call top-stage,$(TOP_SCAN_STITCH),$<,$(TOP_DIR)/6_scan_stitch)

$(TOP_DIR)/7_place.odb: $(TOP_DIR)/6_scan_stitch.odb flow/top/place.tcl flow/top/read_design.tcl $(TOP_SDC)
	$(call top-stage,flow/top/place.tcl,$<,$(TOP_DIR)/7_place)

# From the clock tree on, each stage opens the slow and the fast corner, each with its
# partition view, so that hold is repaired at the fast one too.
TOP_LATE_INPUTS := flow/top/read_corners.tcl flow/top/settings.tcl $(TOP_TOOL_STEPS) $(TOP_SDC) $(PART_LIB_FAST) \
  $(TOP_CLOCK_STEPS)

$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/7_place.odb flow/top/cts.tcl $(TOP_LATE_INPUTS)
	$(call top-stage,flow/top/cts.tcl,$<,$(TOP_DIR)/8_cts)

$(TOP_DIR)/9_grt.odb: $(TOP_DIR)/8_cts.odb flow/top/grt.tcl $(TOP_LATE_INPUTS)
	$(call top-stage,flow/top/grt.tcl,$<,$(TOP_DIR)/9_grt)

$(TOP_DIR)/10_route.odb: $(TOP_DIR)/9_grt.odb flow/top/route.tcl $(TOP_LATE_INPUTS)
	$(call top-stage,flow/top/route.tcl,$<,$(TOP_DIR)/10_route)

$(TOP_DIR)/11_final.odb: $(TOP_DIR)/10_route.odb flow/top/final.tcl $(TOP_LATE_INPUTS)
	$(call top-stage,flow/top/final.tcl,$<,$(TOP_DIR)/11_final)

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/3_pdn.odb
	@test -s $@

$(TOP_DIR)/7_place.def: $(TOP_DIR)/7_place.odb
	@test -s $@

$(TOP_DIR)/11_final.def $(TOP_DIR)/11_final.v: $(TOP_DIR)/11_final.odb
	@test -s $@

# Timing ECO on the routed top
# As in the partition, the final stage's files are written again under the same names
# where ends miss, and the run record, written last, is the target.
.PHONY: top-eco
top-eco: $(TOP_DIR)/11_final_eco.txt

$(TOP_DIR)/11_final.spef: $(TOP_DIR)/11_final.odb
	@test -s $@

# The ECO also times hold at TT, with the partition's typical view.
$(TOP_DIR)/11_final_eco.txt: $(TOP_DIR)/11_final.odb $(TOP_DIR)/11_final.spef flow/top/eco.tcl flow/common/eco.tcl \
  $(TOP_LATE_INPUTS) $(PART_LIB_TYP)
	@mkdir -p $(TOP_DIR)/reports
	@echo "$(PNR) flow/top/eco.tcl > $(TOP_DIR)/11_final_eco.log"
	@STAGE_IN=$(TOP_DIR)/11_final.odb ECO_RECORD=$@ $(TOP_RUN) flow/top/eco.tcl > $(TOP_DIR)/11_final_eco.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/11_final_eco.log; exit 1; }
	@cat $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/11_final_eco.txt

# Top GDS
# KLayout merges the top's DEF with the cells' GDS and the routed partition's GDS. The
# technology file names the LEFs relative to the DEF's folder, and the partition's
# macros stay empty cells as in its own GDS.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_SC_LEF) $(PART_LEF)

$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(PART_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)

$(TOP_DIR)/final.gds: $(TOP_DIR)/11_final.def $(TOP_DIR)/klayout.lyt $(PART_DIR)/final.gds
	@echo "$(KLAYOUT) def2stream -> $@"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=ccu_top -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS) $(PART_DIR)/final.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/final_gds.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/final_gds.log; exit 1; }
	@grep -c WARNING $(TOP_DIR)/final_gds.log | sed 's/^/empty cells allowed: /'

# The top's own views
# The abstract and netlists, and each corner's timing model and parasitics, are written
# from the routed database, a corner a session, like the partition's. mk/views.mk
# gathers both levels' views for hand-off.
TOP_VIEW_DIR ?= $(TOP_DIR)/views

$(eval $(call view-rules,ccu_top,$(TOP_VIEW_DIR),$(TOP_DIR)/11_final.odb,routed,$(TOP_SDC),$(PART_VIEW_DIR)/ccu_part_%.lib))

$(TOP_VIEW_DIR)/ccu_top_%.spef: $(TOP_VIEW_DIR)/ccu_top_%.lib
	@test -s $@

.PHONY: top-views
top-views: $(TOP_VIEW_DIR)/ccu_top.lef $(foreach corner,$(PART_VIEW_CORNERS),$(TOP_VIEW_DIR)/ccu_top_$(corner).lib)

# Views of either level are written after its ECO.
$(PART_VIEW_DIR)/ccu_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEW_DIR)/ccu_part_$(corner).lib): \
  $(PART_DIR)/12_final_eco.txt
$(TOP_VIEW_DIR)/ccu_top.lef $(foreach corner,$(PART_VIEW_CORNERS),$(TOP_VIEW_DIR)/ccu_top_$(corner).lib): \
  $(TOP_DIR)/11_final_eco.txt

# The corner views are made through pattern rules, so make would take them for
# intermediate files and delete them after copying.
.SECONDARY: $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEW_DIR)/ccu_part_$(corner).lib \
  $(PART_VIEW_DIR)/ccu_part_$(corner).spef $(TOP_VIEW_DIR)/ccu_top_$(corner).lib $(TOP_VIEW_DIR)/ccu_top_$(corner).spef)

.DEFAULT_GOAL := $(TOP_MK_GOAL)
