# AREA RECOVERY (RELEASE 1.5)
# Both levels are laid out again in a smaller outline from the low-power copy's netlists, on the updated kit at
# 115 MHz, by the released stage scripts with the settings of flow/LEVEL/compact.tcl, which start from the
# low-power settings. Stages, the top's hold ECO and the spare stage run as in release 1.4, under
# build/LEVEL_compact. The netlists are release 1.4's. The top takes the compact partition's views and GDS.
COMPACT_LEVELS := segment_correlator scan_correlator
COMPACT_BLOCK_DIR := $(BUILD)/segment_correlator_compact/views
COMPACT_BLOCK_LIBS = $(foreach view,slow typ fast,$(COMPACT_BLOCK_DIR)/segment_correlator_$(view).lib)

compact_build = $(BUILD)/$1_compact
compact_base = $(BUILD)/$1_compact/base
compact_paths = $(subst $(BUILD)/segment_correlator/,$(BUILD)/segment_correlator_compact/base/,\
  $(subst $(BUILD)/scan_correlator/,$(BUILD)/scan_correlator_compact/base/,\
  $(subst $(BLOCK_DIR)/,$(COMPACT_BLOCK_DIR)/,\
  $(subst $(BUILD)/segment_correlator/synth/,$(BUILD)/segment_correlator_lp/synth/,\
  $(subst $(BUILD)/scan_correlator/synth/,$(BUILD)/scan_correlator_lp/synth/,$1)))))
compact_extra = flow/lib/kit_update.tcl flow/lib/clock_power.tcl flow/$1/low_power.tcl flow/$1/compact.tcl \
  $(KIT_UPDATE)/summary.txt
compact_inputs = $(call compact_paths,$(call inputs_$2,$1)) $(call compact_extra,$1)

compact_env = FLOW_LEVEL=$1 FLOW_BUILD=$(call compact_base,$1) FLOW_NETLIST=$(BUILD)/$1_lp/synth/synth.v \
  FLOW_SDC=$(SDC_$1) FLOW_BLOCK_DIR=$(COMPACT_BLOCK_DIR) FLOW_HOOKS=$(PNR_HOOKS) FLOW_KIT_UPDATE=$(KIT_UPDATE) \
  FLOW_GRADE=flow/$1/compact.tcl FLOW_PIN_DEF=

# $(call compact_stage,LEVEL,STAGE,OUTPUT)
define compact_stage
$(call compact_base,$1)/$2/inputs.sha: $(filter $(BUILD)/%,$(call compact_inputs,$1,$2)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call compact_inputs,$1,$2) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call compact_base,$1)/$2/$3: $(call compact_base,$1)/$2/inputs.sha
	$(call compact_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(call compact_base,$1)/$2/$2.log \
	  $(call stage_script,$1,$2)

$2-$1_compact: $(call compact_base,$1)/$2/$3
.PHONY: $2-$1_compact
endef

$(foreach level,$(COMPACT_LEVELS),$(foreach step,floorplan pdn scan place cts route,\
  $(eval $(call compact_stage,$(level),$(step),$(level).odb))))
$(foreach level,$(COMPACT_LEVELS),$(eval $(call compact_stage,$(level),final,final.odb)))

# HOLD ECO
# The top's routed base is repaired once more on its own extraction, as in release 1.4.
COMPACT_ROUTED_segment_correlator = $(call compact_base,segment_correlator)/final
COMPACT_ROUTED_scan_correlator = $(call compact_build,scan_correlator)/hold/final
compact_hold_env = FLOW_LEVEL=scan_correlator FLOW_BUILD=$(call compact_build,scan_correlator)/hold \
  FLOW_START=$(call compact_base,scan_correlator)/final/final.odb FLOW_SDC=$(SDC_scan_correlator) \
  FLOW_BLOCK_DIR=$(COMPACT_BLOCK_DIR) FLOW_KIT_UPDATE=$(KIT_UPDATE) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_GRADE=flow/scan_correlator/compact.tcl FLOW_PIN_DEF=
inputs_compact_hold = $(FLOW_LIB) flow/lib/kit_update.tcl flow/lib/clock.tcl flow/lib/clock_power.tcl \
  flow/scan_correlator/setup.tcl flow/scan_correlator/low_power.tcl flow/scan_correlator/compact.tcl \
  flow/scan_correlator/eco.tcl $(SDC_scan_correlator) $(call compact_base,scan_correlator)/final/final.odb \
  $(KIT_UPDATE)/summary.txt $(COMPACT_BLOCK_LIBS)

$(COMPACT_ROUTED_scan_correlator)/../eco/inputs.sha: $(filter $(BUILD)/%,$(inputs_compact_hold)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_compact_hold) | cut -d " " -f 1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_ROUTED_scan_correlator)/final.odb: $(COMPACT_ROUTED_scan_correlator)/../eco/inputs.sha
	$(compact_hold_env) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(call compact_build,scan_correlator)/hold/eco/eco.log flow/scan_correlator/eco.tcl

hold-scan_correlator_compact: $(COMPACT_ROUTED_scan_correlator)/final.odb
.PHONY: hold-scan_correlator_compact

# SPARE CELLS
# Release 1.3's spare stage on the routed base, with its own rule and check.
compact_spares_env = FLOW_LEVEL=$1 FLOW_BUILD=$(call compact_build,$1) FLOW_START=$(COMPACT_ROUTED_$1)/final.odb \
  FLOW_SDC=$(SDC_$1) FLOW_BLOCK_DIR=$(COMPACT_BLOCK_DIR) FLOW_KIT_UPDATE=$(KIT_UPDATE) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_PYTHON=$(PYTHON)
inputs_compact_spares = $(FLOW_LIB) flow/lib/kit_update.tcl flow/lib/spares.tcl flow/lib/spare_stage.tcl \
  flow/lib/spare_clusters.py flow/$1/setup.tcl flow/$1/spares.tcl $(SDC_$1) $(COMPACT_ROUTED_$1)/final.odb \
  $(KIT_UPDATE)/summary.txt $(call top_inputs,$1,$(COMPACT_BLOCK_LIBS))

# $(call compact_spares_rules,LEVEL)
define compact_spares_rules
$(call compact_build,$1)/spares/inputs.sha: $(filter $(BUILD)/%,$(call inputs_compact_spares,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_compact_spares,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call compact_build,$1)/final/final.odb: $(call compact_build,$1)/spares/inputs.sha
	$(call compact_spares_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(call compact_build,$1)/spares/spares.log flow/$1/spares.tcl

compact-$1: $(call compact_build,$1)/final/final.gds
.PHONY: compact-$1
endef

$(foreach level,$(COMPACT_LEVELS),$(eval $(call compact_spares_rules,$(level))))

GDS_LEFS_segment_correlator_compact = $(GDS_LEFS_segment_correlator)
GDS_CELLS_segment_correlator_compact = $(GDS_CELLS_segment_correlator)
GDS_LEFS_scan_correlator_compact = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,lef) \
  $(COMPACT_BLOCK_DIR)/segment_correlator.lef
GDS_CELLS_scan_correlator_compact = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,gds) \
  $(BUILD)/segment_correlator_compact/final/final.gds
$(foreach level,$(COMPACT_LEVELS),$(eval $(call gds_rules,$(level)_compact)))

# The partition's views, each corner in a session of its own.
$(eval $(call block_views_rules,segment_correlator_compact))
$(COMPACT_BLOCK_LIBS): $(COMPACT_BLOCK_DIR)/segment_correlator.lef

# PICTURES AND PATHS
# make paths-LEVEL_compact COMPACT_PATH_STAGE=place (or cts, route, final) writes STAGE/path_classes.rpt under the
# base.
$(foreach level,$(COMPACT_LEVELS),$(eval \
  picture-$(level)_compact: $(call compact_build,$(level))/final/final.odb flow/lib/picture.tcl ; \
  QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=final FLOW_PICTURE_SPARES=1 \
    $(call compact_spares_env,$(level)) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
    -log $(call compact_build,$(level))/final/picture.log flow/lib/picture.tcl))

COMPACT_PATH_STAGE ?= place
paths-%_compact:
	FLOW_PATH_STAGE=$(COMPACT_PATH_STAGE) $(call compact_env,$*) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(call compact_base,$*)/$(COMPACT_PATH_STAGE)/path_classes.log flow/lib/path_classes.tcl

# CONGESTION MAP
# make congestion-LEVEL_compact writes base/place/congestion.png, and for the partition a close view of the pin
# channels' west mouths into the side strips.
COMPACT_MAP_AREA_segment_correlator = 0 150 300 1050
congestion-%_compact:
	QT_QPA_PLATFORM=offscreen $(if $(COMPACT_MAP_AREA_$*),FLOW_MAP_AREA='$(COMPACT_MAP_AREA_$*)') $(call compact_env,$*) \
	  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) -log $(call compact_base,$*)/place/congestion.log \
	  flow/lib/congestion_map.tcl
