# TOOLS
# tools/tools.mk names the place-and-route tool as PNR; openroad draws the pictures.
PNR ?= $(error PNR is not set: tools/tools.mk names the place-and-route tool)
OPENROAD ?= openroad
PYTHON ?= python3
PNR_THREADS := 4

# LEVELS
LAYOUT_LEVELS := segment_correlator scan_correlator
BUILD ?= build
NETLIST_segment_correlator ?= $(BUILD)/segment_correlator/synth/synth.v
NETLIST_scan_correlator ?= $(BUILD)/scan_correlator/synth/synth.v
SDC_segment_correlator ?= constraints/segment_correlator.sdc
SDC_scan_correlator ?= constraints/scan_correlator.sdc
BLOCK_DIR := $(BUILD)/segment_correlator/abstract

FLOW_LIB := flow/lib/common.tcl
SCAN_LIB := flow/lib/scan.tcl

# STAGE INPUTS
# Each stage hashes the content of what it reads. The hash file changes only with that content, so a stage reruns
# when an input changes and never for a new date or path alone.
inputs_floorplan = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/floorplan.tcl $(NETLIST_$1) \
  $(if $(filter scan_correlator,$1),$(BLOCK_DIR)/segment_correlator.lef)
inputs_pdn = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/pdn.tcl $(BUILD)/$1/floorplan/$1.odb
inputs_scan = $(FLOW_LIB) $(SCAN_LIB) flow/$1/setup.tcl flow/$1/scan.tcl $(BUILD)/$1/pdn/$1.odb
inputs_place = $(FLOW_LIB) $(SCAN_LIB) flow/$1/setup.tcl flow/$1/place.tcl $(SDC_$1) $(BUILD)/$1/scan/$1.odb \
  $(if $(filter scan_correlator,$1),$(BLOCK_DIR)/segment_correlator.lib)
inputs_abstract = $(FLOW_LIB) flow/$1/setup.tcl flow/$1/abstract.tcl $(SDC_$1) $(BUILD)/$1/place/$1.odb

stage_env = FLOW_LEVEL=$1 FLOW_BUILD=$(BUILD)/$1 FLOW_NETLIST=$(NETLIST_$1) FLOW_SDC=$(SDC_$1) \
  FLOW_BLOCK_DIR=$(BLOCK_DIR)

# $(call stage,LEVEL,STAGE,OUTPUT)
define stage
$(BUILD)/$1/$2/inputs.sha: $(filter $(BUILD)/%,$(call inputs_$2,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call inputs_$2,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$1/$2/$3: $(BUILD)/$1/$2/inputs.sha
	$(call stage_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $(BUILD)/$1/$2/$2.log flow/$1/$2.tcl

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
$(foreach name,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(name))))

$(BLOCK_DIR)/segment_correlator.lib: $(BLOCK_DIR)/segment_correlator.lef

# CI
# The partition through global placement, held to its constraints, floorplan and scan targets. The placed DEF is
# what the early sign-off reads.
ci-place: check-place-segment_correlator check-floorplan-segment_correlator

.PHONY: FORCE ci-place
FORCE:
