# SPARE CELLS AND THE METAL-ONLY CHANGE (RELEASE 1.3)
# The spare base adds clusters of spare cells to release 1.1's routed databases, the partition's kit-update ECO and
# the top's blanking change. The top's base takes the partition base's views and GDS.
SPARES_START_segment_correlator := $(BUILD)/segment_correlator_eco/final
SPARES_START_scan_correlator := $(BUILD)/scan_correlator_blanking/final
SPARES_BLOCK_DIR := $(BUILD)/segment_correlator_spares/views
SPARES_BLOCK_LIBS = $(foreach view,slow typ fast,$(SPARES_BLOCK_DIR)/segment_correlator_$(view).lib)

spares_env = FLOW_LEVEL=$1 FLOW_BUILD=$(BUILD)/$1_spares FLOW_START=$(SPARES_START_$1)/final.odb FLOW_SDC=$(SDC_$1) \
  FLOW_BLOCK_DIR=$(SPARES_BLOCK_DIR) FLOW_KIT_UPDATE=$(KIT_UPDATE) FLOW_HOOKS=$(PNR_HOOKS) FLOW_PYTHON=$(PYTHON)
inputs_spares = $(FLOW_LIB) flow/lib/kit_update.tcl flow/lib/spares.tcl flow/lib/spare_stage.tcl \
  flow/lib/spare_clusters.py flow/$1/setup.tcl flow/$1/spares.tcl $(SDC_$1) $(SPARES_START_$1)/final.odb \
  $(KIT_UPDATE)/summary.txt $(call top_inputs,$1,$(SPARES_BLOCK_LIBS))

# $(call spares_rules,LEVEL)
define spares_rules
$(BUILD)/$1_spares/spares/inputs.sha: $(filter $(BUILD)/%,$(call inputs_spares,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_spares,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$1_spares/final/final.odb: $(BUILD)/$1_spares/spares/inputs.sha
	$(call spares_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(BUILD)/$1_spares/spares/spares.log \
	  flow/$1/spares.tcl

spares-$1: $(BUILD)/$1_spares/final/final.gds
.PHONY: spares-$1
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call spares_rules,$(level))))

GDS_LEFS_segment_correlator_spares = $(GDS_LEFS_segment_correlator)
GDS_CELLS_segment_correlator_spares = $(GDS_CELLS_segment_correlator)
GDS_LEFS_scan_correlator_spares = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,lef) \
  $(SPARES_BLOCK_DIR)/segment_correlator.lef
GDS_CELLS_scan_correlator_spares = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,gds) \
  $(BUILD)/segment_correlator_spares/final/final.gds
$(foreach level,$(ECO_LEVELS),$(eval $(call gds_rules,$(level)_spares)))

# The partition base's views, each corner in a session of its own.
spares_views_env = $(subst FLOW_BUILD=$(BUILD)/segment_correlator_spares,FLOW_BUILD=$(BUILD)/$1,\
  $(call spares_env,segment_correlator))
inputs_spares_views = $(FLOW_LIB) flow/lib/kit_update.tcl flow/segment_correlator/setup.tcl \
  flow/segment_correlator/eco_views.tcl $(SDC_segment_correlator) $(BUILD)/$1/final/final.odb $(KIT_UPDATE)/summary.txt

# $(call block_views_rules,BUILD FOLDER)
define block_views_rules
$(BUILD)/$1/views/inputs.sha: $(filter $(BUILD)/%,$(call inputs_spares_views,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_spares_views,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$1/views/segment_correlator.lef: $(BUILD)/$1/views/inputs.sha
	for view in $(VIEW_CORNERS); do \
	  FLOW_VIEW=$$$$view $(call spares_views_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    -log $$(@D)/views_$$$$view.log flow/segment_correlator/eco_views.tcl || exit 1; \
	done

$(foreach view,slow typ fast,$(BUILD)/$1/views/segment_correlator_$(view).lib): $(BUILD)/$1/views/segment_correlator.lef

views-$1: $(BUILD)/$1/views/segment_correlator.lef
.PHONY: views-$1
endef

$(eval $(call block_views_rules,segment_correlator_spares))

# METAL-ONLY CHANGE
# Three sessions on the spare base: the change's connections, the change's nets routed alone with every other net
# held, and the final database from the spliced DEF. The top's change takes the partition change's views and GDS.
METAL_BLOCK_DIR := $(BUILD)/segment_correlator_metal/views
METAL_BLOCK_LIBS = $(foreach view,slow typ fast,$(METAL_BLOCK_DIR)/segment_correlator_$(view).lib)

metal_env = FLOW_LEVEL=$1 FLOW_BUILD=$(BUILD)/$1_metal FLOW_START=$(BUILD)/$1_spares/final/final.odb \
  FLOW_SDC=$(SDC_$1) FLOW_BLOCK_DIR=$(METAL_BLOCK_DIR) FLOW_KIT_UPDATE=$(KIT_UPDATE) FLOW_HOOKS=$(PNR_HOOKS)
inputs_metal = $(FLOW_LIB) flow/lib/kit_update.tcl flow/lib/spares.tcl flow/lib/metal.tcl flow/lib/metal_route.tcl \
  flow/lib/splice_nets.py flow/lib/metal_final.tcl flow/$1/setup.tcl flow/$1/metal.tcl $(SDC_$1) \
  $(BUILD)/$1_spares/final/final.odb $(KIT_UPDATE)/summary.txt $(call top_inputs,$1,$(METAL_BLOCK_LIBS))

# $(call metal_rules,LEVEL)
define metal_rules
$(BUILD)/$1_metal/metal/inputs.sha: $(filter $(BUILD)/%,$(call inputs_metal,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_metal,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# With every other net held, the tie net that a used spare leaves can have a pin that the router cannot reach.
# The change is then made again with the next nearest spare of its kind, up to the third.
$(BUILD)/$1_metal/final/final.odb: $(BUILD)/$1_metal/metal/inputs.sha
	for rank in 0 1 2; do \
	  if $(call metal_env,$1) FLOW_SPARE_RANK=$$$$rank $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	       -log $(BUILD)/$1_metal/metal/patch.log flow/$1/metal.tcl \
	     && $(call metal_env,$1) FLOW_SPARE_RANK=$$$$rank $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	       -log $(BUILD)/$1_metal/metal/route.log flow/lib/metal_route.tcl; then \
	    break; \
	  fi; \
	  echo "METAL: the change with spare rank $$$$rank did not route" | tee -a $(BUILD)/$1_metal/metal/attempts.txt; \
	  if [ $$$$rank = 2 ]; then exit 1; fi; \
	done
	$(PYTHON) flow/lib/splice_nets.py $(BUILD)/$1_metal/metal/patch.def $(BUILD)/$1_metal/metal/routed.def \
	  $(BUILD)/$1_metal/metal/nets.txt $(BUILD)/$1_metal/metal/final.def
	$(call metal_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(BUILD)/$1_metal/metal/final.log \
	  flow/lib/metal_final.tcl

metal-$1: $(BUILD)/$1_metal/final/final.gds
.PHONY: metal-$1
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call metal_rules,$(level))))

GDS_LEFS_segment_correlator_metal = $(GDS_LEFS_segment_correlator)
GDS_CELLS_segment_correlator_metal = $(GDS_CELLS_segment_correlator)
GDS_LEFS_scan_correlator_metal = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,lef) \
  $(METAL_BLOCK_DIR)/segment_correlator.lef
GDS_CELLS_scan_correlator_metal = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,gds) \
  $(BUILD)/segment_correlator_metal/final/final.gds
$(foreach level,$(ECO_LEVELS),$(eval $(call gds_rules,$(level)_metal)))

$(eval $(call block_views_rules,segment_correlator_metal))

# PICTURES
# The final layouts.
$(foreach variant,spares metal,$(foreach level,$(ECO_LEVELS),$(eval \
  picture-$(level)_$(variant): $(BUILD)/$(level)_$(variant)/final/final.odb flow/lib/picture.tcl ; \
  QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=final FLOW_PICTURE_SPARES=1 \
    $(call $(variant)_env,$(level)) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
    -log $(BUILD)/$(level)_$(variant)/final/picture.log flow/lib/picture.tcl)))
