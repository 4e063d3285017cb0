# Hand-off views of both levels, with a manifest

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF

# $(1) level
level_views = $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef \
  $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_logic.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
  $(VIEWS_DIR)/$(1)/$(1).sdc $(VIEWS_DIR)/$(1)/$(1)_shift.sdc

# $(1) level, $(2) folder of its abstract, timing models and netlists, $(3) its GDS,
# $(4) and $(5) its functional and shift constraints
define level-views
$(VIEWS_DIR)/$(1)/$(1).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).sdc: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1)_shift.sdc: $(5)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/%: $(2)/%
	@mkdir -p $$(@D)
	@test -s $$< || { echo "empty view: $$<"; exit 1; }
	cp $$< $$@
endef

$(eval $(call level-views,ccu_part,$(PART_VIEW_DIR),$(PART_DIR)/final.gds,$(PART_SDC),$(PART_SDC_SHIFT)))
$(eval $(call level-views,ccu_top,$(TOP_VIEW_DIR),$(TOP_DIR)/final.gds,$(TOP_SDC),$(TOP_SDC_SHIFT)))

VIEW_FILES := $(call level_views,ccu_part) $(call level_views,ccu_top)
VIEW_SOURCES := $(PART_DIR)/12_final.odb $(TOP_DIR)/11_final.odb

# Manifest
# It is written again on every call, since the commit may have moved while every
# view stayed up to date. The databases that the views were written from are listed
# too, and each view's line is in the form that sha256sum -c reads.
.PHONY: views views-manifest
views: views-manifest

views-manifest: $(VIEW_FILES)
	@set -eo pipefail; \
	commit=$$(git rev-parse HEAD); \
	changes=$$(git status --porcelain | wc -l); \
	{ echo "commit $$commit"; \
	  if [ "$$changes" -eq 0 ]; then echo "tree clean"; else echo "tree modified, $$changes paths"; fi; \
	  for source in $(VIEW_SOURCES); do sum=$$(sha256sum $$source); echo "from $$sum"; done; \
	  cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES)); \
	} > $(VIEWS_DIR)/MANIFEST.txt.new
	@mv $(VIEWS_DIR)/MANIFEST.txt.new $(VIEWS_DIR)/MANIFEST.txt
	@head -4 $(VIEWS_DIR)/MANIFEST.txt
	@du -sh $(VIEWS_DIR)/ccu_part $(VIEWS_DIR)/ccu_top
