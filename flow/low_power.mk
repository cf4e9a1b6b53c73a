# POWER RECOVERY (RELEASE 1.4)
# Both levels are laid out again from the low-power copy's netlists, on the updated kit at 115 MHz, by the released
# stage scripts with the settings of flow/LEVEL/low_power.tcl. Each level's stages run under build/LEVEL_lp/base, and
# the spare stage of release 1.3 then writes the final database to build/LEVEL_lp/final. The top takes the
# partition's views and GDS.
LP_LEVELS := segment_correlator scan_correlator
LP_BLOCK_DIR := $(BUILD)/segment_correlator_lp/views
LP_BLOCK_LIBS = $(foreach view,slow typ fast,$(LP_BLOCK_DIR)/segment_correlator_$(view).lib)

# Outline and pins are release 1.1's, as for the speed grade.
LP_PIN_DEF_segment_correlator ?= $(GRADE_PIN_DEF_segment_correlator)
LP_PIN_DEF_scan_correlator ?= $(GRADE_PIN_DEF_scan_correlator)

lp_build = $(BUILD)/$1_lp
lp_base = $(BUILD)/$1_lp/base
lp_paths = $(subst /base/synth/,/synth/,\
  $(subst $(BUILD)/segment_correlator/,$(BUILD)/segment_correlator_lp/base/,\
  $(subst $(BUILD)/scan_correlator/,$(BUILD)/scan_correlator_lp/base/,\
  $(subst $(BLOCK_DIR)/,$(LP_BLOCK_DIR)/,$1))))
lp_extra = flow/lib/kit_update.tcl flow/lib/clock_power.tcl flow/$1/low_power.tcl $(KIT_UPDATE)/summary.txt $(LP_PIN_DEF_$1)
lp_inputs = $(call lp_paths,$(call inputs_$2,$1)) $(call lp_extra,$1)

lp_env = FLOW_LEVEL=$1 FLOW_BUILD=$(call lp_base,$1) FLOW_NETLIST=$(call lp_build,$1)/synth/synth.v \
  FLOW_SDC=$(SDC_$1) FLOW_BLOCK_DIR=$(LP_BLOCK_DIR) FLOW_HOOKS=$(PNR_HOOKS) FLOW_KIT_UPDATE=$(KIT_UPDATE) \
  FLOW_GRADE=flow/$1/low_power.tcl FLOW_PIN_DEF=$(LP_PIN_DEF_$1)

# $(call lp_stage,LEVEL,STAGE,OUTPUT)
define lp_stage
$(call lp_base,$1)/$2/inputs.sha: $(filter $(BUILD)/%,$(call lp_inputs,$1,$2)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call lp_inputs,$1,$2) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call lp_base,$1)/$2/$3: $(call lp_base,$1)/$2/inputs.sha
	$(call lp_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(call lp_base,$1)/$2/$2.log \
	  $(call stage_script,$1,$2)

$2-$1_lp: $(call lp_base,$1)/$2/$3
.PHONY: $2-$1_lp
endef

$(foreach level,$(LP_LEVELS),$(foreach step,floorplan pdn scan place cts route,\
  $(eval $(call lp_stage,$(level),$(step),$(level).odb))))
$(foreach level,$(LP_LEVELS),$(eval $(call lp_stage,$(level),final,final.odb)))

# HOLD ECO
# The top's routed base is repaired once more on its own extraction, by the kit-update ECO's script, because the
# clock tree's placement estimates leave a few hold misses from the partitions into the top's gated registers.
LP_ROUTED_segment_correlator = $(call lp_base,segment_correlator)/final
LP_ROUTED_scan_correlator = $(call lp_build,scan_correlator)/hold/final
lp_hold_env = FLOW_LEVEL=scan_correlator FLOW_BUILD=$(call lp_build,scan_correlator)/hold \
  FLOW_START=$(call lp_base,scan_correlator)/final/final.odb FLOW_SDC=$(SDC_scan_correlator) \
  FLOW_BLOCK_DIR=$(LP_BLOCK_DIR) FLOW_KIT_UPDATE=$(KIT_UPDATE) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_GRADE=flow/scan_correlator/low_power.tcl FLOW_PIN_DEF=$(LP_PIN_DEF_scan_correlator)
inputs_lp_hold = $(FLOW_LIB) flow/lib/kit_update.tcl flow/lib/clock.tcl flow/lib/clock_power.tcl \
  flow/scan_correlator/setup.tcl flow/scan_correlator/low_power.tcl flow/scan_correlator/eco.tcl \
  $(SDC_scan_correlator) $(call lp_base,scan_correlator)/final/final.odb $(KIT_UPDATE)/summary.txt $(LP_BLOCK_LIBS) \
  $(LP_PIN_DEF_scan_correlator)

$(LP_ROUTED_scan_correlator)/../eco/inputs.sha: $(filter $(BUILD)/%,$(inputs_lp_hold)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_lp_hold) | cut -d " " -f 1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_ROUTED_scan_correlator)/final.odb: $(LP_ROUTED_scan_correlator)/../eco/inputs.sha
	$(lp_hold_env) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(call lp_build,scan_correlator)/hold/eco/eco.log \
	  flow/scan_correlator/eco.tcl

hold-scan_correlator_lp: $(LP_ROUTED_scan_correlator)/final.odb
.PHONY: hold-scan_correlator_lp

# SPARE CELLS
# Release 1.3's spare stage on the routed base, with its own rule and check.
lp_spares_env = FLOW_LEVEL=$1 FLOW_BUILD=$(call lp_build,$1) FLOW_START=$(LP_ROUTED_$1)/final.odb \
  FLOW_SDC=$(SDC_$1) FLOW_BLOCK_DIR=$(LP_BLOCK_DIR) FLOW_KIT_UPDATE=$(KIT_UPDATE) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_PYTHON=$(PYTHON)
inputs_lp_spares = $(FLOW_LIB) flow/lib/kit_update.tcl flow/lib/spares.tcl flow/lib/spare_stage.tcl \
  flow/lib/spare_clusters.py flow/$1/setup.tcl flow/$1/spares.tcl $(SDC_$1) $(LP_ROUTED_$1)/final.odb \
  $(KIT_UPDATE)/summary.txt $(call top_inputs,$1,$(LP_BLOCK_LIBS))

# $(call lp_spares_rules,LEVEL)
define lp_spares_rules
$(call lp_build,$1)/spares/inputs.sha: $(filter $(BUILD)/%,$(call inputs_lp_spares,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_lp_spares,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call lp_build,$1)/final/final.odb: $(call lp_build,$1)/spares/inputs.sha
	$(call lp_spares_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(call lp_build,$1)/spares/spares.log flow/$1/spares.tcl

lp-$1: $(call lp_build,$1)/final/final.gds
.PHONY: lp-$1
endef

$(foreach level,$(LP_LEVELS),$(eval $(call lp_spares_rules,$(level))))

GDS_LEFS_segment_correlator_lp = $(GDS_LEFS_segment_correlator)
GDS_CELLS_segment_correlator_lp = $(GDS_CELLS_segment_correlator)
GDS_LEFS_scan_correlator_lp = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,lef) \
  $(LP_BLOCK_DIR)/segment_correlator.lef
GDS_CELLS_scan_correlator_lp = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,gds) \
  $(BUILD)/segment_correlator_lp/final/final.gds
$(foreach level,$(LP_LEVELS),$(eval $(call gds_rules,$(level)_lp)))

# The partition's views, each corner in a session of its own.
$(eval $(call block_views_rules,segment_correlator_lp))
$(LP_BLOCK_LIBS): $(LP_BLOCK_DIR)/segment_correlator.lef

# PICTURES AND PATHS
# make paths-LEVEL_lp LP_PATH_STAGE=place (or cts, route, final) writes STAGE/path_classes.rpt under the base.
$(foreach level,$(LP_LEVELS),$(eval \
  picture-$(level)_lp: $(call lp_build,$(level))/final/final.odb flow/lib/picture.tcl ; \
  QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=final FLOW_PICTURE_SPARES=1 \
    $(call lp_spares_env,$(level)) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
    -log $(call lp_build,$(level))/final/picture.log flow/lib/picture.tcl))

LP_PATH_STAGE ?= place
paths-%_lp:
	FLOW_PATH_STAGE=$(LP_PATH_STAGE) $(call lp_env,$*) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(call lp_base,$*)/$(LP_PATH_STAGE)/path_classes.log flow/lib/path_classes.tcl

# POWER AT A STAGE
# make power-LEVEL_lp LP_POWER_STAGE=cts writes base/STAGE/power_typ.rpt, with the release 1.3 spare base's workload
# activity where the pin names match.
LP_POWER_STAGE ?= cts
power-%_lp:
	FLOW_POWER_STAGE=$(LP_POWER_STAGE) FLOW_POWER_ACTIVITY=build/signoff/$*_spares/activity/activity.tcl \
	  $(call lp_env,$*) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(call lp_base,$*)/$(LP_POWER_STAGE)/power.log flow/lib/stage_power.tcl
