# SPEED GRADE 125 MHZ (RELEASE 1.2)
# Both levels are laid out again by the same stage scripts, with the grade's clock, the updated kit and the grade's
# settings, each in a build folder of its own. The top takes the grade's partition views and GDS.
GRADE_PERIOD_NS ?= 8.0
GRADE_LEVELS := segment_correlator scan_correlator
GRADE_BLOCK_DIR := $(BUILD)/segment_correlator_125/views
GRADE_BLOCK_LIBS = $(foreach view,slow typ fast,$(GRADE_BLOCK_DIR)/segment_correlator_$(view).lib)

# The pins of both levels come from release 1.1, the top's after the blanking change and the partition's after the
# kit-update ECO, so that the grade drops into the same place on the chip and the top's wires meet the partition
# where they did.
GRADE_PIN_DEF_segment_correlator ?= $(BUILD)/segment_correlator_eco/final/final.def
GRADE_PIN_DEF_scan_correlator ?= $(BUILD)/scan_correlator_blanking/final/final.def

# The DEFs are written beside the databases that their stages name as targets.
$(GRADE_PIN_DEF_segment_correlator): $(BUILD)/segment_correlator_eco/final/final.odb
$(GRADE_PIN_DEF_scan_correlator): $(BUILD)/scan_correlator_blanking/final/final.odb

grade_build = $(BUILD)/$1_125
grade_paths = $(subst $(BUILD)/segment_correlator/,$(BUILD)/segment_correlator_125/,\
  $(subst $(BUILD)/scan_correlator/,$(BUILD)/scan_correlator_125/,$1))
grade_extra = flow/lib/kit_update.tcl flow/$1/grade_125.tcl $(KIT_UPDATE)/summary.txt $(GRADE_PIN_DEF_$1)
grade_inputs = $(call grade_paths,$(call inputs_$2,$1)) $(call grade_extra,$1)

grade_env = FLOW_LEVEL=$1 FLOW_BUILD=$(call grade_build,$1) FLOW_NETLIST=$(call grade_build,$1)/synth/synth.v \
  FLOW_SDC=$(SDC_$1) FLOW_BLOCK_DIR=$(GRADE_BLOCK_DIR) FLOW_HOOKS=$(PNR_HOOKS) FLOW_KIT_UPDATE=$(KIT_UPDATE) \
  FLOW_GRADE=flow/$1/grade_125.tcl FLOW_PIN_DEF=$(GRADE_PIN_DEF_$1) CORE_PERIOD_NS=$(GRADE_PERIOD_NS)

# $(call grade_stage,LEVEL,STAGE,OUTPUT)
define grade_stage
$(call grade_build,$1)/$2/inputs.sha: $(filter $(BUILD)/%,$(call grade_inputs,$1,$2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call grade_inputs,$1,$2) | cut -d " " -f 1; echo CORE_PERIOD_NS=$(GRADE_PERIOD_NS); } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call grade_build,$1)/$2/$3: $(call grade_build,$1)/$2/inputs.sha
	$(call grade_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(call grade_build,$1)/$2/$2.log \
	  $(call stage_script,$1,$2)

$2-$1_125: $(call grade_build,$1)/$2/$3
.PHONY: $2-$1_125
endef

$(foreach level,$(GRADE_LEVELS),$(foreach step,floorplan pdn scan place cts route,\
  $(eval $(call grade_stage,$(level),$(step),$(level).odb))))
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_stage,$(level),final,final.odb)))

$(foreach level,$(GRADE_LEVELS),$(eval \
  picture-$(level)_125: $(call grade_build,$(level))/place/$(level).odb flow/lib/picture.tcl ; \
  QT_QPA_PLATFORM=offscreen $(call grade_env,$(level)) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
    -log $(call grade_build,$(level))/place/picture.log flow/lib/picture.tcl))

$(GRADE_BLOCK_LIBS): $(GRADE_BLOCK_DIR)/segment_correlator.lef

# VIEWS
# Each corner in a session of its own, with that corner's extraction rules, as sign-off times them.
inputs_grade_views = $(FLOW_LIB) flow/lib/kit_update.tcl flow/segment_correlator/setup.tcl \
  flow/segment_correlator/grade_125.tcl flow/segment_correlator/eco_views.tcl $(SDC_segment_correlator) \
  $(BUILD)/segment_correlator_125/final/final.odb $(KIT_UPDATE)/summary.txt

$(GRADE_BLOCK_DIR)/inputs.sha: $(filter $(BUILD)/%,$(inputs_grade_views)) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_grade_views) | cut -d " " -f 1; echo CORE_PERIOD_NS=$(GRADE_PERIOD_NS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_BLOCK_DIR)/segment_correlator.lef: $(GRADE_BLOCK_DIR)/inputs.sha
	for view in $(VIEW_CORNERS); do \
	  FLOW_VIEW=$$view $(call grade_env,segment_correlator) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    -log $(@D)/views_$$view.log flow/segment_correlator/eco_views.tcl || exit 1; \
	done

views-segment_correlator_125: $(GRADE_BLOCK_DIR)/segment_correlator.lef
.PHONY: views-segment_correlator_125

# GDS
GDS_LEFS_segment_correlator_125 = $(GDS_LEFS_segment_correlator)
GDS_CELLS_segment_correlator_125 = $(GDS_CELLS_segment_correlator)
GDS_LEFS_scan_correlator_125 = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,lef) \
  $(GRADE_BLOCK_DIR)/segment_correlator.lef
GDS_CELLS_scan_correlator_125 = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,gds) \
  $(BUILD)/segment_correlator_125/final/final.gds
$(foreach level,$(GRADE_LEVELS),$(eval $(call gds_rules,$(level)_125)))

# WORST PATHS BY CLASS
# make paths-LEVEL_125 PATH_STAGE=place (or cts, route, final) writes STAGE/path_classes.rpt.
PATH_STAGE ?= place
paths-%_125:
	FLOW_PATH_STAGE=$(PATH_STAGE) $(call grade_env,$*) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(call grade_build,$*)/$(PATH_STAGE)/path_classes.log flow/lib/path_classes.tcl
