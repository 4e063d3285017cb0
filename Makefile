# Ongaret-CCU: RTL to placed layout, checks and models
.DEFAULT_GOAL := all
SHELL := /bin/bash
BUILD := build

include tools/tools.mk
include tools/power.mk
include tools/top.mk
include tools/scan.mk
include scripts/floorplan.mk
include scripts/checks/checks.mk
include scripts/drop/drop.mk
include tools/checks.mk
include tools/share.mk
-include mk/model.mk
include mk/views.mk
include mk/pictures.mk
include mk/bandwidth.mk

.PHONY: all ci bench-part bench-top early-part early-top refmodel-check pictures
.PHONY: signoff signoff-part signoff-top top-sources

all: part-place top-place

# Sign-off groups that CI runs
# Each run gets its own folder, since a run empties the folder that it writes.
SIGNOFF_CI := lock,design,bench,mutants,coverage

# The top's sign-off configuration includes the bumps' feed points, which its power
# grid stage writes. They follow the die and the straps alone, so CI makes them on
# the early partition views.
top-sources:
	$(MAKE) --no-print-directory $(TOP_DIR)/power_sources.toml TOP_PART_VIEWS=early

bench-top:
	signoff run signoff/ccu_top.toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff/ci_top

bench-part:
	signoff run signoff/ccu_part.toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff/ci_part

early-part: $(PART_DIR)/8_placed.def
	signoff run signoff/ccu_part.toml --early $< --out $(BUILD)/signoff/early_part

early-top: $(TOP_DIR)/1_synth.v
	signoff run signoff/ccu_top.toml --early $< --out $(BUILD)/signoff/early_top

refmodel-check:
	python3 model/ccu_ref.py --check

ci:
	bash scripts/ci.sh

# Whole sign-off
# Both levels are built to GDS and run whole, the partition into sign-off's own
# folder, where the top's run looks for its verdict. The project's own checks
# follow on the same layouts.
SIGNOFF_OWN_CHECKS := own-checks scan-shift xcheck bist-gate sweep-bound power load-drop

# Flags of the two whole runs: --record writes their figures to runs/signoff.csv,
# and --release judges the release bars against that record.
SIGNOFF_FLAGS ?=

signoff:
	PROJECT_CHECKS="$(SIGNOFF_OWN_CHECKS)" bash scripts/signoff.sh

signoff-part: $(PART_DIR)/final.gds
	signoff run signoff/ccu_part.toml $(SIGNOFF_FLAGS)

signoff-top: $(TOP_DIR)/final.gds part-views
	signoff run signoff/ccu_top.toml $(SIGNOFF_FLAGS)

# Layout pictures, drawn by OpenROAD's viewer without a display; the viewer leaves out
# cells narrower than a pixel, so the picture is drawn wide and its colours reduced.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_png.tcl
TOP_PICTURE_LEFS = $(filter-out %fakeram_256x128.lef %fakeregfile_64x64.lef %fakeregfile_128x64.lef,$(PART_LEFS)) $(PART_LEF)

runs/ccu_part_placed.png: $(PART_DIR)/8_placed.def scripts/layout_png.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$(PART_DIR)/picture.png LAYOUT_WIDTH=900 LAYOUT_LEFS="$(PART_LEFS)" \
	  $(PICTURE) > $(PART_DIR)/picture.log 2>&1
	pngquant --quality 40-70 --speed 1 --force --output $@ $(PART_DIR)/picture.png

runs/ccu_top_placed.png: $(TOP_DIR)/7_place.def $(PART_LEF) scripts/layout_png.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$(TOP_DIR)/picture.png LAYOUT_WIDTH=1800 LAYOUT_LEFS="$(TOP_PICTURE_LEFS)" \
	  $(PICTURE) > $(TOP_DIR)/picture.log 2>&1
	pngquant --quality 40-70 --speed 1 --force --output $@ $(TOP_DIR)/picture.png

# The routed partition, with its signal wiring
runs/ccu_part_routed.png: $(PART_DIR)/12_final.def scripts/layout_png.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$(PART_DIR)/picture_routed.png LAYOUT_WIDTH=900 LAYOUT_LEFS="$(PART_LEFS)" \
	  LAYOUT_WIRES=1 $(PICTURE) > $(PART_DIR)/picture_routed.log 2>&1
	pngquant --quality 40-70 --speed 1 --force --output $@ $(PART_DIR)/picture_routed.png

pictures: runs/ccu_part_placed.png runs/ccu_top_placed.png runs/ccu_part_routed.png
