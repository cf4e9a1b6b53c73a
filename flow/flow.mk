# TOOLS
# tools/tools.mk names the place-and-route tool as PNR; openroad draws the pictures.
PNR ?= $(error PNR is not set: tools/tools.mk names the place-and-route tool)
OPENROAD ?= openroad
PNR_HOOKS ?=
PYTHON ?= python3
PNR_THREADS := 4

# LEVELS
LAYOUT_LEVELS := segment_correlator scan_correlator
BUILD ?= build
NETLIST_segment_correlator ?= $(BUILD)/segment_correlator/synth/synth.v
NETLIST_scan_correlator ?= $(BUILD)/scan_correlator/synth/synth.v
SDC_segment_correlator ?= constraints/segment_correlator.sdc
SDC_scan_correlator ?= constraints/scan_correlator.sdc

# The top is laid out with the routed partition's views and merged with its GDS.
BLOCK_DIR ?= $(BUILD)/segment_correlator/views
BLOCK_GDS ?= $(BUILD)/segment_correlator/final/final.gds
BLOCK_LIBS = $(foreach view,slow typ fast,$(BLOCK_DIR)/segment_correlator_$(view).lib)

FLOW_LIB := flow/lib/common.tcl $(PNR_HOOKS)
SCAN_LIB := flow/lib/scan.tcl
CLOCK_LIB := flow/lib/clock.tcl

# STAGE INPUTS
# Each stage hashes the content of what it reads. The hash file changes only with that content, so a stage reruns
# when an input changes and never for a new date or path alone.
top_inputs = $(if $(filter scan_correlator,$1),$2)
inputs_floorplan = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/floorplan.tcl $(NETLIST_$1) \
  $(call top_inputs,$1,$(BLOCK_DIR)/segment_correlator.lef)
inputs_pdn = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/pdn.tcl $(BUILD)/$1/floorplan/$1.odb
inputs_scan = $(FLOW_LIB) $(SCAN_LIB) flow/$1/setup.tcl flow/$1/scan.tcl $(BUILD)/$1/pdn/$1.odb
inputs_place = $(FLOW_LIB) $(SCAN_LIB) flow/$1/setup.tcl flow/$1/place.tcl $(SDC_$1) $(BUILD)/$1/scan/$1.odb \
  $(call top_inputs,$1,$(BLOCK_LIBS))
inputs_abstract = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/abstract.tcl $(SDC_$1) $(BUILD)/$1/place/$1.odb
inputs_cts = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/clock.tcl $(SDC_$1) $(BUILD)/$1/place/$1.odb \
  $(call top_inputs,$1,$(BLOCK_LIBS) $(CLOCK_LIB))
inputs_route = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/route.tcl $(SDC_$1) $(BUILD)/$1/cts/$1.odb \
  $(call top_inputs,$1,$(BLOCK_LIBS) $(CLOCK_LIB))
inputs_final = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/finish.tcl $(BUILD)/$1/route/$1.odb \
  $(call top_inputs,$1,$(BLOCK_LIBS) $(CLOCK_LIB))
inputs_views = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/views.tcl $(SDC_$1) $(BUILD)/$1/final/final.odb

# A stage runs flow/LEVEL/STAGE.tcl unless it is named here.
script_cts = clock
script_final = finish
stage_script = flow/$1/$(or $(script_$2),$2).tcl

stage_env = FLOW_LEVEL=$1 FLOW_BUILD=$(BUILD)/$1 FLOW_NETLIST=$(NETLIST_$1) FLOW_SDC=$(SDC_$1) \
  FLOW_BLOCK_DIR=$(BLOCK_DIR) FLOW_HOOKS=$(PNR_HOOKS)

# $(call stage_inputs,LEVEL,STAGE)
define stage_inputs
$(BUILD)/$1/$2/inputs.sha: $(filter $(BUILD)/%,$(call inputs_$2,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_$2,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call stage,LEVEL,STAGE,OUTPUT)
define stage
$(stage_inputs)

$(BUILD)/$1/$2/$3: $(BUILD)/$1/$2/inputs.sha
	$(call stage_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(BUILD)/$1/$2/$2.log $(call stage_script,$1,$2)

$2-$1: $(BUILD)/$1/$2/$3
.PHONY: $2-$1
endef

# $(call level_rules,LEVEL)
define level_rules
$(BUILD)/$1/place/layout.png: $(BUILD)/$1/place/$1.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call stage_env,$1) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(BUILD)/$1/place/picture.log flow/lib/picture.tcl

picture-$1: $(BUILD)/$1/place/layout.png

check-place-$1: $(BUILD)/$1/place/$1.odb
	for mode in func shift; do \
	  SIGNOFF_MODE=$$$$mode $(call stage_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    -log $(BUILD)/$1/place/check_$$$$mode.log flow/lib/check_place.tcl || exit 1; \
	done

check-floorplan-$1: $(BUILD)/$1/place/$1.odb
	$(PYTHON) scripts/check_floorplan.py --level $1 --build $(BUILD)/$1 --settings flow/$1/setup.tcl

.PHONY: picture-$1 check-place-$1 check-floorplan-$1
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach step,floorplan pdn scan place,\
  $(eval $(call stage,$(level),$(step),$(level).odb))))
$(eval $(call stage,segment_correlator,abstract,segment_correlator.lef))
$(foreach level,$(LAYOUT_LEVELS),$(foreach step,cts route,\
  $(eval $(call stage,$(level),$(step),$(level).odb))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call stage,$(level),final,final.odb)))
$(foreach name,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(name))))

$(BLOCK_LIBS): $(BLOCK_DIR)/segment_correlator.lef

# GDS
# KLayout streams the final DEF and merges the drawn cells and SRAMs. The SRAMs' own GDS holds empty
# placeholder cells, which are allowed. The top takes the partition from its own GDS, once for every copy.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
sram_views = $(KIT_REF)/sg13g2_sram/$2/$1.$2
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_LEFS_segment_correlator = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_1P_512x64_c2_bm_bist,lef)
GDS_CELLS_segment_correlator = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_1P_512x64_c2_bm_bist,gds)
GDS_LEFS_scan_correlator = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,lef) \
  $(BLOCK_DIR)/segment_correlator.lef
GDS_CELLS_scan_correlator = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,gds) $(BLOCK_GDS)
GDS_EMPTY = RM_IHPSG13_.*_BITKIT_.*

# $(call gds_rules,LEVEL)
define gds_rules
$(BUILD)/$1/final/gds.sha: $(BUILD)/$1/final/final.odb $(filter $(BUILD)/%,$(GDS_CELLS_$1)) FORCE
	@sha256sum flow/lib/stream_gds.py $$(@D)/final.def $(GDS_LEFS_$1) $(GDS_CELLS_$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$1/final/final.gds: $(BUILD)/$1/final/gds.sha
	klayout -zz -r flow/lib/stream_gds.py -rd def_file=$$(@D)/final.def -rd 'lef_files=$(GDS_LEFS_$1)' \
	  -rd 'gds_files=$(GDS_CELLS_$1)' -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd 'allow_empty=$(GDS_EMPTY)' \
	  -rd output=$$@ >$$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }

final-$1: $(BUILD)/$1/final/final.gds
.PHONY: final-$1
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call gds_rules,$(level))))

# VIEWS
# Each corner's Liberty comes from a session of its own. The slow session also writes the abstract and netlist.
VIEW_CORNERS = slow typ fast
$(eval $(call stage_inputs,segment_correlator,views))

$(BUILD)/segment_correlator/views/segment_correlator.lef: $(BUILD)/segment_correlator/views/inputs.sha
	for view in $(VIEW_CORNERS); do \
	  FLOW_VIEW=$$view $(call stage_env,segment_correlator) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    -log $(@D)/views_$$view.log flow/segment_correlator/views.tcl || exit 1; \
	done

views-segment_correlator: $(BUILD)/segment_correlator/views/segment_correlator.lef
.PHONY: views-segment_correlator

# CI
# The partition through global placement, held to its constraints, floorplan and scan targets. The placed DEF is
# what the early sign-off reads.
ci-place: check-place-segment_correlator check-floorplan-segment_correlator

.PHONY: FORCE ci-place
FORCE:

# KIT-UPDATE ECO
# Each level's ECO starts from its frozen routed database and works on a copy of the kit that the kit-update script
# writes at build time. The top takes the partition's ECO views and GDS.
KIT_UPDATE ?= $(BUILD)/kit_update
ECO_LEVELS := segment_correlator scan_correlator
ECO_BLOCK_DIR := $(BUILD)/segment_correlator_eco/views
ECO_BLOCK_LIBS = $(foreach view,slow typ fast,$(ECO_BLOCK_DIR)/segment_correlator_$(view).lib)

# scripts/checks.mk writes the updated kit into $(KIT_UPDATE).

eco_block_dir = $(if $(filter scan_correlator,$1),$(ECO_BLOCK_DIR),$(BUILD)/$1_eco/views)
eco_env = FLOW_LEVEL=$1 FLOW_BUILD=$(BUILD)/$1_eco FLOW_START=$(BUILD)/$1/final/final.odb FLOW_SDC=$(SDC_$1) \
  FLOW_BLOCK_DIR=$(call eco_block_dir,$1) FLOW_KIT_UPDATE=$(KIT_UPDATE) FLOW_HOOKS=$(PNR_HOOKS)
inputs_eco = $(FLOW_LIB) flow/lib/kit_update.tcl flow/$1/setup.tcl flow/$1/eco.tcl $(SDC_$1) \
  $(BUILD)/$1/final/final.odb $(KIT_UPDATE)/summary.txt $(call top_inputs,$1,$(ECO_BLOCK_LIBS))

# $(call eco_rules,LEVEL)
define eco_rules
$(BUILD)/$1_eco/eco/inputs.sha: $(filter $(BUILD)/%,$(call inputs_eco,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_eco,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$1_eco/final/final.odb: $(BUILD)/$1_eco/eco/inputs.sha
	$(call eco_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(BUILD)/$1_eco/eco/eco.log flow/$1/eco.tcl

eco-$1: $(BUILD)/$1_eco/final/final.gds
.PHONY: eco-$1
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

GDS_LEFS_segment_correlator_eco = $(GDS_LEFS_segment_correlator)
GDS_CELLS_segment_correlator_eco = $(GDS_CELLS_segment_correlator)
GDS_LEFS_scan_correlator_eco = $(GDS_LEFS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,lef) \
  $(ECO_BLOCK_DIR)/segment_correlator.lef
GDS_CELLS_scan_correlator_eco = $(GDS_CELLS) $(call sram_views,RM_IHPSG13_2P_512x32_c2_bm_bist,gds) \
  $(BUILD)/segment_correlator_eco/final/final.gds
$(foreach level,$(ECO_LEVELS),$(eval $(call gds_rules,$(level)_eco)))

# The partition's ECO views, each corner in a session of its own as for the frozen views.
inputs_eco_views = $(FLOW_LIB) flow/lib/kit_update.tcl flow/segment_correlator/setup.tcl \
  flow/segment_correlator/eco_views.tcl $(SDC_segment_correlator) $(BUILD)/segment_correlator_eco/final/final.odb \
  $(KIT_UPDATE)/summary.txt

$(ECO_BLOCK_DIR)/inputs.sha: $(filter $(BUILD)/%,$(inputs_eco_views)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_eco_views) | cut -d " " -f 1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BLOCK_DIR)/segment_correlator.lef: $(ECO_BLOCK_DIR)/inputs.sha
	for view in $(VIEW_CORNERS); do \
	  FLOW_VIEW=$$view $(call eco_env,segment_correlator) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    -log $(@D)/views_$$view.log flow/segment_correlator/eco_views.tcl || exit 1; \
	done

$(ECO_BLOCK_LIBS): $(ECO_BLOCK_DIR)/segment_correlator.lef

eco-views-segment_correlator: $(ECO_BLOCK_DIR)/segment_correlator.lef
.PHONY: eco-views-segment_correlator

# DETECTION BLANKING (RELEASE 1.1)
# The functional change starts from the top's kit-update ECO database. The patch of the new netlist is worked out
# against that database's netlist, and the stage applies it with the updated kit and the partition's ECO views.
BLANKING_BUILD := $(BUILD)/scan_correlator_blanking
BLANKING_START := $(BUILD)/scan_correlator_eco/final
BLANKING_NEW_NETLIST ?= $(BLANKING_BUILD)/synth/synth.v
BLANKING_LIBERTY = $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

inputs_blanking_patch = flow/scan_correlator/blanking_patch.py $(BLANKING_NEW_NETLIST) $(BLANKING_START)/final.v \
  $(KIT_UPDATE)/summary.txt
inputs_blanking = $(FLOW_LIB) flow/lib/kit_update.tcl flow/lib/clock.tcl $(SCAN_LIB) flow/scan_correlator/setup.tcl \
  flow/scan_correlator/blanking.tcl $(SDC_scan_correlator) $(BLANKING_START)/final.odb $(KIT_UPDATE)/summary.txt \
  $(ECO_BLOCK_LIBS) $(BLANKING_BUILD)/patch/patch.tcl

$(BLANKING_BUILD)/patch/inputs.sha: $(filter $(BUILD)/%,$(inputs_blanking_patch)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_blanking_patch) | cut -d " " -f 1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLANKING_BUILD)/patch/patch.tcl: $(BLANKING_BUILD)/patch/inputs.sha
	$(PYTHON) flow/scan_correlator/blanking_patch.py patch --old $(BLANKING_START)/final.v --new $(BLANKING_NEW_NETLIST) \
	  --liberty $(BLANKING_LIBERTY) --output $@ | tee $(@D)/patch.log

$(BLANKING_BUILD)/eco/inputs.sha: $(filter $(BUILD)/%,$(inputs_blanking)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_blanking) | cut -d " " -f 1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLANKING_BUILD)/final/final.odb: $(BLANKING_BUILD)/eco/inputs.sha
	FLOW_LEVEL=scan_correlator FLOW_BUILD=$(BLANKING_BUILD) FLOW_START=$(BLANKING_START)/final.odb \
	  FLOW_SDC=$(SDC_scan_correlator) FLOW_BLOCK_DIR=$(ECO_BLOCK_DIR) FLOW_KIT_UPDATE=$(KIT_UPDATE) \
	  FLOW_HOOKS=$(PNR_HOOKS) FLOW_PATCH=$(BLANKING_BUILD)/patch/patch.tcl \
	  $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(BLANKING_BUILD)/eco/eco.log flow/scan_correlator/blanking.tcl
	$(PYTHON) flow/scan_correlator/blanking_patch.py chains --start $(BUILD)/scan_correlator/place/scan.json \
	  --insertions $(BLANKING_BUILD)/eco/scan_insertions.txt --output $(BLANKING_BUILD)/final/scan.json

GDS_LEFS_scan_correlator_blanking = $(GDS_LEFS_scan_correlator_eco)
GDS_CELLS_scan_correlator_blanking = $(GDS_CELLS_scan_correlator_eco)
$(eval $(call gds_rules,scan_correlator_blanking))

blanking-scan_correlator: $(BLANKING_BUILD)/final/final.gds
.PHONY: blanking-scan_correlator
