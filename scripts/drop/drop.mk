# Static drop of the group top with each partition's current along its straps

# Keep the includer's default goal
DROP_MK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PART_DIR ?= $(BUILD)/ccu_part
TOP_DIR ?= $(BUILD)/ccu_top

# Layout under check
# The power comes from the sign-off runs of the same layouts: the top's instance power, and the
# partition's own drop run, whose via currents give where it draws its current.
DROP_LAYOUT ?= $(TOP_DIR)
DROP_DEF ?= $(DROP_LAYOUT)/11_final.def
DROP_SOURCES ?= $(DROP_LAYOUT)/power_sources.toml
DROP_PART_LEF ?= $(PART_DIR)/views/ccu_part.lef
DROP_TOP_SIGNOFF ?= $(BUILD)/signoff/ccu_top
DROP_PART_SIGNOFF ?= $(BUILD)/signoff/ccu_part
DROP_LABEL ?= $(DROP_LAYOUT)
DROP_OUT ?= $(BUILD)/top_drop/$(notdir $(DROP_LAYOUT))
DROP_THREADS ?= 4

# DROP_INJECTION=centre loads each partition as sign-off's analysis does, at one node joined
# to the middle of each of its straps, to compare the model with sign-off's own figures.
DROP_INJECTION ?= straps

DROP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(DROP_PART_LEF)
DROP_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
DROP_RC := $(PLATFORM_DIR)/setRC.tcl

# Supply and limits
# Sign-off takes power at the typical corner's 0.7 V. The specification's 3% at 1.25 times
# full-load power is 2.4% at full load for both levels together; the top's own share is
# its limits file's ir_drop_pct.
DROP_SUPPLY := 0.70
DROP_TOTAL_LIMIT := 2.4

# The technology gives M8 and M9 no resistance. The top grid stage sets 0.01 ohm/nm at
# their 40 nm width, which is 0.4 ohm per square.
DROP_SHEETS := M8=0.4 M9=0.4

DROP_EXPORT = DROP_LEFS="$(DROP_LEFS)" DROP_LIB=$(DROP_LIB) DROP_RC=$(DROP_RC) \
  openroad -no_init -threads $(DROP_THREADS) -exit scripts/drop/export_grid.tcl
DROP_SOLVER = OMP_NUM_THREADS=$(DROP_THREADS) OPENBLAS_NUM_THREADS=$(DROP_THREADS) python3 scripts/drop/top_drop.py \
  --part-ir $(DROP_PART_SIGNOFF)/ir \
  --part-report $(DROP_PART_SIGNOFF)/report.json --limits signoff/ccu_top.limits.toml \
  --supply $(DROP_SUPPLY) --total-limit $(DROP_TOTAL_LIMIT) $(foreach sheet,$(DROP_SHEETS),--sheet $(sheet)) \
  --injection $(DROP_INJECTION)
DROP_SOLVE = $(DROP_SOLVER) --top-power $(DROP_TOP_SIGNOFF)/power/instances.tsv
DROP_INPUTS = $(DROP_DEF) $(DROP_SOURCES) $(DROP_LEFS) $(DROP_TOP_SIGNOFF)/power/instances.tsv \
  $(DROP_PART_SIGNOFF)/ir/VDD.current.csv $(DROP_PART_SIGNOFF)/ir/VSS.current.csv $(DROP_PART_SIGNOFF)/report.json

# $(1) files that must be there
define drop-require
	@missing=0; for file in $(1); do \
	  test -s $$file || { echo "Error: missing input: $$file"; missing=1; }; \
	done; test $$missing -eq 0
endef

.PHONY: check-top-drop check-top-drop-bad check-top-drop-missing top-drop-what-if

# The project's own checks
OWN_CHECKS += check-top-drop
OWN_CHECKS_BAD += check-top-drop-bad load-drop-bad
MISSING_INPUTS += check-top-drop:DROP_SOURCES

check-top-drop:
	$(call drop-require,$(DROP_INPUTS))
	@mkdir -p $(DROP_OUT)
	@DROP_DEF=$(DROP_DEF) DROP_GRID_DIR=$(DROP_OUT)/grid $(DROP_EXPORT) > $(DROP_OUT)/export.log 2>&1 \
	  || { tail -20 $(DROP_OUT)/export.log; exit 1; }
	@$(DROP_SOLVE) --grid $(DROP_OUT)/grid --sources $(DROP_SOURCES) --label $(DROP_LABEL) \
	  > $(DROP_OUT)/top_drop.txt 2>&1; status=$$?; cat $(DROP_OUT)/top_drop.txt; exit $$status

# Bad case: the layout with the M7 straps over one partition cut, all but those within
# 15 um of its ends
DROP_BAD_CASE := tests/cases/top_drop_bad
DROP_BAD_OUT := $(BUILD)/top_drop/bad

check-top-drop-bad:
	@mkdir -p $(DROP_BAD_OUT)
	awk -v instance=u_part4 -v width=204930 -v height=137430 -v margin=15000 \
	  -f $(DROP_BAD_CASE)/cut_m7.awk $(DROP_DEF) > $(DROP_BAD_OUT)/ccu_top.def
	$(call expect-failure,$(CHECKS_MAKE) check-top-drop DROP_DEF=$(DROP_BAD_OUT)/ccu_top.def \
	  DROP_OUT=$(DROP_BAD_OUT) DROP_LABEL=bad-case,$(DROP_BAD_OUT)/check.txt,$(DROP_BAD_CASE)/expected.txt)
	@rm -f $(DROP_BAD_OUT)/ccu_top.def

# Every input of the check must be there.
check-top-drop-missing:
	@for variable in DROP_DEF DROP_SOURCES DROP_PART_LEF DROP_TOP_SIGNOFF DROP_PART_SIGNOFF; do \
	  log=$(BUILD)/top_drop/missing_$$variable.log; mkdir -p $(BUILD)/top_drop; \
	  if $(CHECKS_MAKE) check-top-drop $$variable=$(BUILD)/top_drop/missing.input > $$log 2>&1; then \
	    echo "PASS with $$variable missing"; exit 1; \
	  elif ! grep -q -F "missing input: $(BUILD)/top_drop/missing.input" $$log; then \
	    echo "FAIL with $$variable missing, but the log does not name the file"; exit 1; \
	  else echo "FAIL with $$variable missing, as it must"; fi; \
	done

# What-if grid
# The top's grid stage runs again on the layout's floorplan, from a copy of its script edited
# by the sed script DROP_PDN_EDIT, and the check runs on that grid. OpenROAD's grid generator
# leaves out the via stacks on the VSS rail along the south edge, which the router's keeps,
# so the what-if keeps the layout's own rails, via stacks and cells (check-top-drop must have
# run on the layout first) and takes the rest from the new grid. An edit must therefore leave
# the top's M7 straps over the rows where they are.
DROP_PDN_EDIT ?=
DROP_WHAT_IF_OUT ?= $(BUILD)/top_drop/what_if_$(basename $(notdir $(DROP_PDN_EDIT)))

top-drop-what-if:
	$(call drop-require,$(DROP_LAYOUT)/2_floorplan.def $(DROP_OUT)/grid/cells.tsv $(DROP_PDN_EDIT))
	@mkdir -p $(DROP_WHAT_IF_OUT)
	@sed -e '/read_design.tcl/d' -e '/^write_db/d' $(if $(DROP_PDN_EDIT),-f $(DROP_PDN_EDIT)) \
	  flow/top/pdn.tcl > $(DROP_WHAT_IF_OUT)/pdn.tcl
	@diff flow/top/pdn.tcl $(DROP_WHAT_IF_OUT)/pdn.tcl || true
	@RESULTS_DIR=$(DROP_WHAT_IF_OUT) DROP_PDN=$(DROP_WHAT_IF_OUT)/pdn.tcl DROP_DEF=$(DROP_LAYOUT)/2_floorplan.def \
	  DROP_GRID_DIR=$(DROP_WHAT_IF_OUT)/grid $(DROP_EXPORT) > $(DROP_WHAT_IF_OUT)/export.log 2>&1 \
	  || { tail -20 $(DROP_WHAT_IF_OUT)/export.log; exit 1; }
	@$(DROP_SOLVE) --grid $(DROP_WHAT_IF_OUT)/grid --rails $(DROP_OUT)/grid \
	  --sources $(DROP_WHAT_IF_OUT)/power_sources.toml --label "$(DROP_LABEL) with $(or $(DROP_PDN_EDIT),its own grid)" \
	  > $(DROP_WHAT_IF_OUT)/top_drop.txt 2>&1; status=$$?; cat $(DROP_WHAT_IF_OUT)/top_drop.txt; exit $$status

# Drop at each load
# The power run gives each partition copy and the top's cells their power at full,
# two-of-eight and idle load. The network is linear, so each partition's current along its
# straps and the top cells' sign-off instance power are scaled to that load, and the
# partition's own sign-off drop is scaled by its power. The export is kept between runs and
# redone only when the DEF is newer. LOAD_TOP_BY_AREA=1 spreads the top cells' power by cell
# area, for a top whose sign-off run has no instance power yet.
LOAD_POWER_DIR ?= $(BUILD)/power
LOAD_PART_NETLIST ?= $(PART_DIR)/12_final.v
LOAD_TOP_NETLIST ?= $(DROP_LAYOUT)/11_final.v
LOAD_DROP_OUT ?= $(BUILD)/load_drop/$(notdir $(DROP_LAYOUT))
LOAD_TABLE := $(LOAD_DROP_OUT)/loads.tsv
LOAD_TOP_BY_AREA ?=
LOAD_TOP_POWER := $(if $(LOAD_TOP_BY_AREA),--top-by-area,--top-power $(DROP_TOP_SIGNOFF)/power/instances.tsv)
LOAD_SOLVE = $(DROP_SOLVER) $(LOAD_TOP_POWER) --part-limits signoff/ccu_part.limits.toml \
  --peak-factor 1.25 --peak-limit 3.0
LOAD_INPUTS = $(filter-out $(if $(LOAD_TOP_BY_AREA),$(DROP_TOP_SIGNOFF)/power/instances.tsv),$(DROP_INPUTS)) \
  $(LOAD_POWER_DIR)/power.txt $(LOAD_PART_NETLIST) $(LOAD_TOP_NETLIST) $(MACRO_LIBS)

.PHONY: load-drop load-drop-grid load-drop-bad

load-drop-grid:
	$(call drop-require,$(DROP_DEF) $(DROP_LEFS))
	@mkdir -p $(LOAD_DROP_OUT)
	@if [ $(LOAD_DROP_OUT)/grid/cells.tsv -nt $(DROP_DEF) ]; then echo "grid of $(DROP_DEF) kept"; \
	else echo "export $(DROP_DEF) -> $(LOAD_DROP_OUT)/grid"; rm -rf $(LOAD_DROP_OUT)/grid; \
	  DROP_DEF=$(DROP_DEF) DROP_GRID_DIR=$(LOAD_DROP_OUT)/grid $(DROP_EXPORT) > $(LOAD_DROP_OUT)/export.log 2>&1 \
	  || { tail -20 $(LOAD_DROP_OUT)/export.log; exit 1; }; fi

load-drop:
	$(call drop-require,$(LOAD_INPUTS))
	@mkdir -p $(LOAD_DROP_OUT)
	python3 scripts/drop/load_power.py --runs $(LOAD_POWER_DIR) --liberty $(MACRO_LIBS) \
	  --netlist $(LOAD_PART_NETLIST) --netlist $(LOAD_TOP_NETLIST) --out $(LOAD_TABLE)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) load-drop-grid
	@$(LOAD_SOLVE) --grid $(LOAD_DROP_OUT)/grid --sources $(DROP_SOURCES) --loads $(LOAD_TABLE) \
	  --label $(DROP_LABEL) > $(LOAD_DROP_OUT)/load_drop.txt 2>&1; status=$$?; \
	  cat $(LOAD_DROP_OUT)/load_drop.txt; exit $$status

MISSING_INPUTS += load-drop:LOAD_POWER_DIR

# Bad case: a two-of-eight load that leaves out one partition copy, which the check must
# refuse rather than solve with that copy unloaded
LOAD_BAD_CASE := tests/cases/load_drop_bad

load-drop-bad: load-drop-grid
	$(call expect-failure,$(LOAD_SOLVE) --grid $(LOAD_DROP_OUT)/grid --sources $(DROP_SOURCES) \
	  --loads $(LOAD_BAD_CASE)/loads.tsv --label bad-case,$(LOAD_DROP_OUT)/bad.txt,$(LOAD_BAD_CASE)/expected.txt)

.DEFAULT_GOAL := $(DROP_MK_GOAL)
