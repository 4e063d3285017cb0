# Group top: early partition abstract, floorplan, power grid and placement with laypnr
# Stages follow the top synthesis of tools.mk (1_synth.v) in the same folder.

# Keep the includer's default goal
TOP_MK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top
PNR ?= laypnr
TOP_THREADS ?= 4

TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_SDC ?= constraints/ccu_top.sdc
ABSTRACT_DIR ?= $(PART_DIR)/abstract
PART_LEF ?= $(ABSTRACT_DIR)/ccu_part.lef
PART_LIB ?= $(ABSTRACT_DIR)/ccu_part_slow.lib

TOP_SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIBS ?= $(SS_LIBS)
TOP_MACRO_LIBS ?= $(MACRO_LIBS)

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF="$(TOP_SC_LEF)" LIB_FILES="$(TOP_LIBS)" \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) RESULTS_DIR=$(TOP_DIR)
TOP_RUN = $(TOP_ENV) $(PNR) -threads $(TOP_THREADS) -no_init -exit

# $(1) script, $(2) input database or netlist, $(3) output stem
define top-stage
	@mkdir -p $(TOP_DIR)
	@echo "$(PNR) $(1) > $(3).log"
	@STAGE_IN=$(2) $(TOP_RUN) $(1) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
endef

.PHONY: part-abstract top-floorplan top-pdn top-scan-swap top-gpl top-scan-stitch top-place

part-abstract: $(ABSTRACT_DIR)/ccu_part.lef $(ABSTRACT_DIR)/ccu_part_slow.lib
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan-swap: $(TOP_DIR)/4_scan_swap.odb
top-gpl: $(TOP_DIR)/5_gpl.odb
top-scan-stitch: $(TOP_DIR)/6_scan_stitch.odb
top-place: $(TOP_DIR)/7_place.odb

# Early partition abstract, from the placed partition with ideal clocks
$(ABSTRACT_DIR)/ccu_part.lef $(ABSTRACT_DIR)/ccu_part_slow.lib &: $(PART_DIR)/8_placed.odb flow/top/part_abstract.tcl constraints/ccu_part.sdc
	@mkdir -p $(ABSTRACT_DIR)
	@echo "$(PNR) flow/top/part_abstract.tcl > $(ABSTRACT_DIR)/abstract.log"
	@STAGE_IN=$< ABSTRACT_DIR=$(ABSTRACT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PART_VIEW_LIBS="$(TOP_LIBS) $(TOP_MACRO_LIBS)" PART_VIEW_SDC=constraints/ccu_part.sdc \
	  $(PNR) -threads $(TOP_THREADS) -no_init -exit flow/top/part_abstract.tcl > $(ABSTRACT_DIR)/abstract.log 2>&1 \
	  || { tail -30 $(ABSTRACT_DIR)/abstract.log; exit 1; }

$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_SDC) $(PART_LEF) $(PART_LIB)
	$(call top-stage,flow/top/floorplan.tcl,$<,$(TOP_DIR)/2_floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl flow/top/read_design.tcl
	$(call top-stage,flow/top/pdn.tcl,$<,$(TOP_DIR)/3_pdn)

$(TOP_DIR)/4_scan_swap.odb: $(TOP_DIR)/3_pdn.odb flow/top/scan_swap.tcl flow/top/read_design.tcl
	$(call top-stage,flow/top/scan_swap.tcl,$<,$(TOP_DIR)/4_scan_swap)

$(TOP_DIR)/5_gpl.odb: $(TOP_DIR)/4_scan_swap.odb flow/top/gpl.tcl flow/top/read_design.tcl $(TOP_SDC)
	$(call top-stage,flow/top/gpl.tcl,$<,$(TOP_DIR)/5_gpl)

$(TOP_DIR)/6_scan_stitch.odb: $(TOP_DIR)/5_gpl.odb flow/top/scan_stitch.tcl flow/part/clock_root.tcl flow/top/read_design.tcl
	$(call top-stage,flow/top/scan_stitch.tcl,$<,$(TOP_DIR)/6_scan_stitch)

$(TOP_DIR)/7_place.odb: $(TOP_DIR)/6_scan_stitch.odb flow/top/place.tcl flow/top/read_design.tcl $(TOP_SDC)
	$(call top-stage,flow/top/place.tcl,$<,$(TOP_DIR)/7_place)

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/3_pdn.odb
	@test -s $@

$(TOP_DIR)/7_place.def: $(TOP_DIR)/7_place.odb
	@test -s $@

.DEFAULT_GOAL := $(TOP_MK_GOAL)
