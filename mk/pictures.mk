# Routed pictures of the top: the whole die, and the east end of the spine where both L2
# links meet their ports, with signal wiring

TOP_SPINE_AREA ?= 560 130 868 235

runs/ccu_top_routed.png: $(TOP_DIR)/11_final.def $(PART_LEF) scripts/layout_png.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$(TOP_DIR)/picture_routed.png LAYOUT_WIDTH=1800 LAYOUT_LEFS="$(TOP_PICTURE_LEFS)" \
	  LAYOUT_WIRES=1 $(PICTURE) > $(TOP_DIR)/picture_routed.log 2>&1
	pngquant --quality 40-70 --speed 1 --force --output $@ $(TOP_DIR)/picture_routed.png

runs/ccu_top_spine.png: $(TOP_DIR)/11_final.def $(PART_LEF) scripts/layout_png.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$(TOP_DIR)/picture_spine.png LAYOUT_WIDTH=1400 LAYOUT_LEFS="$(TOP_PICTURE_LEFS)" \
	  LAYOUT_WIRES=1 LAYOUT_AREA="$(TOP_SPINE_AREA)" $(PICTURE) > $(TOP_DIR)/picture_spine.log 2>&1
	pngquant --quality 40-70 --speed 1 --force --output $@ $(TOP_DIR)/picture_spine.png

# The top's clock over the die: the trunk on the spine's centre line, the drops to the
# partitions' pins and the tree below the top branch
runs/ccu_top_clock.png: $(TOP_DIR)/11_final.def $(PART_LEF) scripts/layout_png.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$(TOP_DIR)/picture_clock.png LAYOUT_WIDTH=1400 LAYOUT_LEFS="$(TOP_PICTURE_LEFS)" \
	  LAYOUT_CLOCK=1 $(PICTURE) > $(TOP_DIR)/picture_clock.log 2>&1
	pngquant --quality 40-70 --speed 1 --force --output $@ $(TOP_DIR)/picture_clock.png

pictures: runs/ccu_top_routed.png runs/ccu_top_spine.png runs/ccu_top_clock.png
