# HAND-OFF
# Each level goes out from its final database, and its ECO from the ECO's database with the updated kit, as does
# the top of release 1.1 after the blanking change, over the partition's ECO views. The 125 MHz grade of both levels
# goes out with the updated kit and the grade's clocks. Release 1.3's spare bases and metal-only changes go out with
# the updated kit, each top over its own partition, and so do release 1.4's low-power levels.
HANDOFF_DIR ?= $(BUILD)/handoff
KIT_UPDATE ?= $(BUILD)/kit_update
HANDOFF_LEVELS := $(LAYOUT_LEVELS) $(LAYOUT_LEVELS:%=%_eco) scan_correlator_blanking $(LAYOUT_LEVELS:%=%_125) \
  $(LAYOUT_LEVELS:%=%_spares) $(LAYOUT_LEVELS:%=%_metal) $(LAYOUT_LEVELS:%=%_lp) $(LAYOUT_LEVELS:%=%_compact)
HANDOFF_VIEWS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff_level = $(patsubst %_compact,%,$(patsubst %_lp,%,$(patsubst %_metal,%,$(patsubst %_spares,%,$(patsubst %_125,%,$(patsubst %_blanking,%,$(patsubst %_eco,%,$1)))))))
handoff_eco = $(filter %_eco %_blanking %_125 %_spares %_metal %_lp %_compact,$1)
handoff_grade = $(if $(filter %_125,$1),CORE_PERIOD_NS=$(GRADE_PERIOD_NS))

# Cell Liberty, extraction rules and wire values, from the kit or from its update.
HANDOFF_KIT := $(HANDOFF_CORNERS:%=$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_%.lib) \
  $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
HANDOFF_KIT_UPDATE = $(HANDOFF_CORNERS:%=$(KIT_UPDATE)/lib/sg13g2_stdcell_%.lib) \
  $(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/setRC.tcl
handoff_kit = $(if $(call handoff_eco,$1),$(HANDOFF_KIT_UPDATE),$(HANDOFF_KIT))

# A top is modelled on the views that its partition hands off.
handoff_block = $(if $(filter scan_correlator%,$1),$(HANDOFF_DIR)/$(subst scan_correlator,segment_correlator,$(patsubst %_blanking,%_eco,$1)))
handoff_block_views = $(addprefix $1/segment_correlator,.lef _slow.lib _typ.lib _fast.lib)
handoff_files = $(addprefix $1,.gds .lef .v $(HANDOFF_VIEWS:%=_%.lib) $(HANDOFF_VIEWS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

handoff_inputs = $(FLOW_LIB) flow/lib/handoff.tcl flow/$(call handoff_level,$1)/setup.tcl \
  $(SDC_$(call handoff_level,$1)) $(addprefix $(BUILD)/$1/final/final,.odb .v .gds) $(call handoff_kit,$1) \
  $(if $(call handoff_block,$1),$(call handoff_block_views,$(call handoff_block,$1)))

handoff_env = FLOW_LEVEL=$(call handoff_level,$1) FLOW_BUILD=$(BUILD)/$1 FLOW_SDC=$(SDC_$(call handoff_level,$1)) \
  FLOW_BLOCK_DIR=$(call handoff_block,$1) FLOW_HOOKS=$(PNR_HOOKS) FLOW_HANDOFF=$(HANDOFF_DIR)/$1 \
  FLOW_KIT_DIR=$(if $(call handoff_eco,$1),$(KIT_UPDATE)) $(call handoff_grade,$1)

# $(call handoff_rules,NAME)
define handoff_rules
$(HANDOFF_DIR)/$1/inputs.sha: $(filter $(BUILD)/%,$(call handoff_inputs,$1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call handoff_inputs,$1) | cut -d " " -f 1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$1/MANIFEST.txt: $(HANDOFF_DIR)/$1/inputs.sha
	rm -rf $$@ $$@.new $$(@D)/logs $$(@D)/$(call handoff_level,$1)*
	mkdir -p $$(@D)/logs
	for view in $(HANDOFF_VIEWS); do \
	  FLOW_VIEW=$$$$view $(call handoff_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    -log $$(@D)/logs/$$$$view.log flow/lib/handoff.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  FLOW_VIEW=sdc SIGNOFF_MODE=$$$$mode $(call handoff_env,$1) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    -log $$(@D)/logs/$$$$mode.log flow/lib/handoff.tcl || exit 1; \
	done
	cp $(BUILD)/$1/final/final.gds $$(@D)/$(call handoff_level,$1).gds
	cp $(BUILD)/$1/final/final.v $$(@D)/$(call handoff_level,$1).v
	commit=$$$$(git rev-parse HEAD); \
	test -z "$$$$(git status --porcelain -- $(filter-out $(BUILD)/% /%,$(call handoff_inputs,$1)))" \
	  || commit="$$$$commit with local changes"; \
	cd $$(@D) && { \
	  echo "commit $$$$commit"; \
	  echo "database $(BUILD)/$1/final/final.odb"; \
	  echo "kit $(if $(call handoff_eco,$1),$(KIT_UPDATE),$(KIT_REF) $(PLATFORM_DIR))"; \
	  sha256sum $(call handoff_files,$(call handoff_level,$1)); \
	} > MANIFEST.txt.new
	mv $$@.new $$@

handoff-$1: $(HANDOFF_DIR)/$1/MANIFEST.txt
.PHONY: handoff-$1
endef

$(foreach name,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(name))))

# A netlist, a partition's views and the updated kit's files are written beside the file that their step names as
# its target.
$(foreach name,$(HANDOFF_LEVELS),$(eval $(BUILD)/$(name)/final/final.v: $(BUILD)/$(name)/final/final.odb))
$(foreach name,segment_correlator segment_correlator_eco segment_correlator_125 segment_correlator_spares \
  segment_correlator_metal segment_correlator_lp segment_correlator_compact,\
  $(eval $(call handoff_block_views,$(HANDOFF_DIR)/$(name)): $(HANDOFF_DIR)/$(name)/MANIFEST.txt))
$(HANDOFF_KIT_UPDATE): $(KIT_UPDATE)/summary.txt

handoff-eco: $(LAYOUT_LEVELS:%=handoff-%_eco)
handoff-grade: $(LAYOUT_LEVELS:%=handoff-%_125)
handoff-release13: $(LAYOUT_LEVELS:%=handoff-%_spares) $(LAYOUT_LEVELS:%=handoff-%_metal)
handoff-release14: $(LAYOUT_LEVELS:%=handoff-%_lp)
handoff-release15: $(LAYOUT_LEVELS:%=handoff-%_compact)
handoff: $(LAYOUT_LEVELS:%=handoff-%) handoff-eco handoff-scan_correlator_blanking handoff-grade handoff-release13 \
  handoff-release14 handoff-release15
.PHONY: handoff handoff-eco handoff-grade handoff-release13 handoff-release14 handoff-release15
