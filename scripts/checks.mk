# LOCATIONS
CHECKS_BUILD ?= build/own_checks
SIGNOFF_OUT ?= build/signoff
PYTHON ?= python3
KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$1.lef
CHECK_LEVELS = segment_correlator scan_correlator
check_level = $(if $(filter $1,$(CHECK_LEVELS)),,$(error no level $1: take one of $(CHECK_LEVELS)))

# SCAN SHIFT
# The stitched netlists of placement. Point these at a later netlist, such as sign-off's layout/final.v, once it exists.
SCAN_NETLIST_segment_correlator ?= build/segment_correlator/place/segment_correlator.v
SCAN_CHAINS_segment_correlator ?= build/segment_correlator/place/scan.json
SCAN_NETLIST_scan_correlator ?= build/scan_correlator/place/scan_correlator.v
SCAN_CHAINS_scan_correlator ?= build/scan_correlator/place/scan.json
scan_partition = $(if $(filter scan_correlator,$1),--partition-netlist $(SCAN_NETLIST_segment_correlator) \
  --partition-chains $(SCAN_CHAINS_segment_correlator))

check-scan-%:
	$(call check_level,$*)
	$(PYTHON) scripts/scan_shift.py --level $* --netlist $(SCAN_NETLIST_$*) --chains $(SCAN_CHAINS_$*) \
	  $(call scan_partition,$*) --simulate '$(SIMULATION)' --work $(CHECKS_BUILD)/scan_shift/$*

# CONTROL OUTPUTS AFTER RESET
# The RTL, then the synthesized netlist, the top's with the partition's netlist under each instance.
RESET_NETLISTS_segment_correlator = build/segment_correlator/synth/synth.v
RESET_NETLISTS_scan_correlator = build/segment_correlator/synth/synth.v build/scan_correlator/synth/synth.v

# A check takes its design description by a name of its own, since DESIGN_LEVEL also sets the RTL that the layout
# is built from.
RESET_DESIGN_segment_correlator ?= $(DESIGN_segment_correlator)
RESET_DESIGN_scan_correlator ?= $(DESIGN_scan_correlator)

$(CHECK_LEVELS:%=check-reset-%): check-reset-%: $$(RESET_NETLISTS_$$*)
	$(call check_level,$*)
	status=0; \
	$(PYTHON) scripts/reset_x.py --level $* --design $(RESET_DESIGN_$*) --simulate '$(SIMULATION)' \
	  --work $(CHECKS_BUILD)/reset_x/$*/rtl || status=1; \
	$(PYTHON) scripts/reset_x.py --level $* --netlist $(RESET_NETLISTS_$*) --simulate '$(SIMULATION)' \
	  --work $(CHECKS_BUILD)/reset_x/$*/netlist || status=1; \
	exit $$status

# HOLD-FIX CELLS
HOLD_DEF_segment_correlator ?= build/segment_correlator/final/final.def
HOLD_DEF_scan_correlator ?= build/scan_correlator/final/final.def
HOLD_LEFS_segment_correlator ?= $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_1P_512x64_c2_bm_bist)
HOLD_LEFS_scan_correlator ?= $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) \
  build/segment_correlator/views/segment_correlator.lef

check-hold-%:
	$(call check_level,$*)
	$(PYTHON) scripts/hold_share.py --level $* --def $(HOLD_DEF_$*) --lef $(HOLD_LEFS_$*)

# STATIC DROP OF THE BLOCK
IR_TOP ?= scan_correlator
IR_PARTITION ?= segment_correlator

check-ir:
	$(PYTHON) scripts/ir_sum.py --top $(SIGNOFF_OUT)/$(IR_TOP)/report.json \
	  --partition $(SIGNOFF_OUT)/$(IR_PARTITION)/report.json

# FLAT TIMING AND CLOCK TREE
# Both levels' final netlists and extractions as sign-off wrote them. FLAT_PARASITICS_LEVEL=none times a level
# without extraction, for a look before routing.
FLAT_NETLIST_segment_correlator ?= $(SIGNOFF_OUT)/segment_correlator/layout/final.v
FLAT_NETLIST_scan_correlator ?= $(SIGNOFF_OUT)/scan_correlator/layout/final.v
FLAT_PARASITICS_segment_correlator ?= $(SIGNOFF_OUT)/segment_correlator/parasitics
FLAT_PARASITICS_scan_correlator ?= $(SIGNOFF_OUT)/scan_correlator/parasitics
flat_inputs = --pnr '$(PNR)' --jobs $(or $(THREADS),4) \
  --top-netlist $(FLAT_NETLIST_scan_correlator) --partition-netlist $(FLAT_NETLIST_segment_correlator) \
  --top-parasitics $(FLAT_PARASITICS_scan_correlator) --partition-parasitics $(FLAT_PARASITICS_segment_correlator)

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(flat_inputs) --work $(CHECKS_BUILD)/flat_timing

check-flat-clock:
	$(PYTHON) scripts/flat_timing.py --clock $(flat_inputs) --work $(CHECKS_BUILD)/flat_clock

# PARTITION FEED POINTS
# The partition's sign-off feeds its stripes where the top's straps cross them, so the table follows both grids,
# the partition's abstract and the top's floorplan.
POWER_SOURCES ?= signoff/segment_correlator_sources.toml
SOURCES_ABSTRACT ?= build/segment_correlator/views/segment_correlator.lef
SOURCES_FLOORPLAN ?= build/scan_correlator/floorplan/scan_correlator.def
power_sources = $(PYTHON) scripts/power_sources.py --abstract $(SOURCES_ABSTRACT) --floorplan $(SOURCES_FLOORPLAN)

power-sources:
	$(power_sources) --output $(POWER_SOURCES)

check-power-sources:
	$(power_sources) --check $(POWER_SOURCES)

# ALL
# make -k own-checks runs every check even where one fails.
own-checks: $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-reset-$(level) check-hold-$(level)) \
  check-ir check-flat-timing check-flat-clock check-power-sources

.PHONY: check-ir check-flat-timing check-flat-clock power-sources check-power-sources own-checks

# UPDATED KIT
# The kit views with the late update, written anew when the script or the kit's files change.
KIT_UPDATE ?= build/kit_update
KIT_INPUTS = scripts/kit_update.py $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib) \
  $(KIT_LEF) $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/,lef/sg13g2_tech.lef rcx_patterns.rules setRC.tcl)

build/kit_work/kit_update.sha256: FORCE
	$(call stamp,$(KIT_INPUTS),$(KIT_UPDATE))

$(KIT_UPDATE)/summary.txt: build/kit_work/kit_update.sha256
	$(PYTHON) scripts/kit_update.py --out $(KIT_UPDATE) --openroad '$(OPENROAD)'

kit-update: $(KIT_UPDATE)/summary.txt

# ECO CHECKS
# The ECO's final layout of a level against the signed-off one.
START_DEF_segment_correlator ?= build/segment_correlator/final/final.def
START_DEF_scan_correlator ?= build/scan_correlator/final/final.def
ECO_DEF_segment_correlator ?= build/segment_correlator_eco/final/final.def
ECO_DEF_scan_correlator ?= build/scan_correlator_eco/final/final.def
ECO_LEFS_segment_correlator ?= $(HOLD_LEFS_segment_correlator)
ECO_LEFS_scan_correlator ?= $(HOLD_LEFS_scan_correlator)
ECO_LIMIT_PCT ?= 5

check-eco-banned-%: $(KIT_UPDATE)/summary.txt
	$(call check_level,$*)
	$(PYTHON) scripts/eco_check.py banned --def $(ECO_DEF_$*) --banned $(KIT_UPDATE)/banned.txt

check-eco-changes-%: $(KIT_UPDATE)/summary.txt
	$(call check_level,$*)
	$(PYTHON) scripts/eco_check.py changes --start $(START_DEF_$*) --final $(ECO_DEF_$*) \
	  --swaps $(KIT_UPDATE)/swaps.txt --lef $(ECO_LEFS_$*) --limit-pct $(ECO_LIMIT_PCT)

check-eco-macros-%:
	$(call check_level,$*)
	$(PYTHON) scripts/eco_check.py macros --start $(START_DEF_$*) --final $(ECO_DEF_$*) --lef $(ECO_LEFS_$*)

# make -k eco-checks runs every ECO check even where one fails.
eco-checks: $(foreach level,$(CHECK_LEVELS),check-eco-banned-$(level) check-eco-changes-$(level) \
  check-eco-macros-$(level))

.PHONY: kit-update eco-checks

# OWN CHECKS ON THE ECO LAYOUTS
# The hold-fix share, the summed drop and flat timing again, on the ECO's layouts and sign-off runs, each in a
# folder of its own.
eco_layouts = HOLD_DEF_segment_correlator=$(ECO_DEF_segment_correlator) \
  HOLD_DEF_scan_correlator=$(ECO_DEF_scan_correlator) \
  HOLD_LEFS_scan_correlator='$(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) \
    build/segment_correlator_eco/views/segment_correlator.lef' \
  IR_TOP=scan_correlator_eco IR_PARTITION=segment_correlator_eco \
  FLAT_NETLIST_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_eco/layout/final.v \
  FLAT_NETLIST_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_eco/layout/final.v \
  FLAT_PARASITICS_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_eco/parasitics \
  FLAT_PARASITICS_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_eco/parasitics \
  CHECKS_BUILD=$(CHECKS_BUILD)/eco

eco-own-checks:
	status=0; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k check-hold-segment_correlator check-hold-scan_correlator check-ir check-flat-timing \
	  check-flat-clock $(eco_layouts) || status=1; \
	exit $$status

.PHONY: eco-own-checks

# OWN CHECKS ON THE BLANKING LAYOUT
# Release 1.1's top, made by the blanking stage from the kit-update ECO's routed top, over the ECO's partition.
BLANKING_DEF ?= build/scan_correlator_blanking/final/final.def
BLANKING_NETLIST ?= build/scan_correlator_blanking/final/final.v
BLANKING_CHAINS ?= build/scan_correlator_blanking/final/scan.json
BLANKING_SYNTH ?= build/scan_correlator_blanking/synth/synth.v
BLANKING_DESIGN ?= build/sector_blanking/design.json
BLANKING_START_DEF ?= build/scan_correlator_eco/final/final.def
BLANKING_RELEASE_DEF ?= build/scan_correlator/final/final.def
BLANKING_SIGNOFF ?= scan_correlator_blanking
BLANKING_PARTITION_SIGNOFF ?= segment_correlator_eco
BLANKING_PARTITION_LEF ?= build/segment_correlator_eco/views/segment_correlator.lef
BLANKING_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/$(BLANKING_PARTITION_SIGNOFF)/layout/final.v
BLANKING_LIMIT_PCT ?= 2
BLANKING_LEFS = $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) $(BLANKING_PARTITION_LEF)
BLANKING_CHECKS = $(CHECKS_BUILD)/blanking

# Every change counts here, hold buffers and swaps alike. The count from the release 1.0 layout covers both ECOs and
# is printed without a verdict.
check-blanking-changes:
	status=0; \
	$(PYTHON) scripts/eco_check.py changes --start $(BLANKING_RELEASE_DEF) --final $(BLANKING_DEF) \
	  --lef $(BLANKING_LEFS) || status=1; \
	$(PYTHON) scripts/eco_check.py changes --start $(BLANKING_START_DEF) --final $(BLANKING_DEF) \
	  --lef $(BLANKING_LEFS) --limit-pct $(BLANKING_LIMIT_PCT) || status=1; \
	exit $$status

# The partition's chains are those of its placement, since the kit-update ECO does not stitch again.
blanking_layout = ECO_DEF_scan_correlator=$(BLANKING_DEF) START_DEF_scan_correlator=$(BLANKING_START_DEF) \
  ECO_LEFS_scan_correlator='$(BLANKING_LEFS)' HOLD_DEF_scan_correlator=$(BLANKING_DEF) \
  HOLD_LEFS_scan_correlator='$(BLANKING_LEFS)' IR_TOP=$(BLANKING_SIGNOFF) IR_PARTITION=$(BLANKING_PARTITION_SIGNOFF) \
  FLAT_NETLIST_segment_correlator=$(BLANKING_PARTITION_NETLIST) \
  FLAT_NETLIST_scan_correlator=$(SIGNOFF_OUT)/$(BLANKING_SIGNOFF)/layout/final.v \
  FLAT_PARASITICS_segment_correlator=$(SIGNOFF_OUT)/$(BLANKING_PARTITION_SIGNOFF)/parasitics \
  FLAT_PARASITICS_scan_correlator=$(SIGNOFF_OUT)/$(BLANKING_SIGNOFF)/parasitics \
  SCAN_NETLIST_scan_correlator=$(BLANKING_NETLIST) SCAN_CHAINS_scan_correlator=$(BLANKING_CHAINS) \
  SCAN_NETLIST_segment_correlator=$(BLANKING_PARTITION_NETLIST) \
  RESET_DESIGN_scan_correlator=$(BLANKING_DESIGN) RESET_NETLISTS_scan_correlator='$(BLANKING_PARTITION_NETLIST) $(BLANKING_SYNTH)' \
  CHECKS_BUILD=$(BLANKING_CHECKS)

# Each check writes its log, and its reports if any, to a folder of its own.
blanking_check = mkdir -p $(BLANKING_CHECKS)/$1 && $(MAKE) --no-print-directory $2 $(blanking_layout) 2>&1 \
  | tee $(BLANKING_CHECKS)/$1/check.log || status=1;

blanking-own-checks:
	status=0; \
	$(call blanking_check,banned,check-eco-banned-scan_correlator) \
	$(call blanking_check,changes,check-blanking-changes) \
	$(call blanking_check,macros,check-eco-macros-scan_correlator) \
	$(call blanking_check,hold,check-hold-scan_correlator) \
	$(call blanking_check,ir,check-ir) \
	$(call blanking_check,flat_timing,check-flat-timing) \
	$(call blanking_check,flat_clock,check-flat-clock) \
	$(call blanking_check,scan_shift,check-scan-scan_correlator) \
	$(call blanking_check,reset_x,check-reset-scan_correlator) \
	exit $$status

.PHONY: check-blanking-changes blanking-own-checks

# OWN CHECKS ON THE SPEED GRADE
# The 125 MHz grade's layouts of both levels and their sign-off runs, timed at the grade's period, each check in a
# folder of its own. Outline, macros and pins are held to release 1.1: its top after the blanking change and its
# partition after the kit-update ECO. The chains are traced through the final netlists.
GRADE_PERIOD_NS ?= 8.0
GRADE_CHECKS = $(CHECKS_BUILD)/grade_125
GRADE_PARTITION_LEF = build/segment_correlator_125/views/segment_correlator.lef
grade_layout = CORE_PERIOD_NS=$(GRADE_PERIOD_NS) \
  RESET_DESIGN_segment_correlator=build/segment_correlator_125/design.json \
  RESET_DESIGN_scan_correlator=build/scan_correlator_125/design.json \
  SCAN_NETLIST_segment_correlator=build/segment_correlator_125/final/final.v \
  SCAN_CHAINS_segment_correlator=build/segment_correlator_125/place/scan.json \
  SCAN_NETLIST_scan_correlator=build/scan_correlator_125/final/final.v \
  SCAN_CHAINS_scan_correlator=build/scan_correlator_125/place/scan.json \
  RESET_NETLISTS_segment_correlator=build/segment_correlator_125/synth/synth.v \
  RESET_NETLISTS_scan_correlator='build/segment_correlator_125/synth/synth.v build/scan_correlator_125/synth/synth.v' \
  HOLD_DEF_segment_correlator=build/segment_correlator_125/final/final.def \
  HOLD_DEF_scan_correlator=build/scan_correlator_125/final/final.def \
  HOLD_LEFS_scan_correlator='$(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) $(GRADE_PARTITION_LEF)' \
  ECO_DEF_segment_correlator=build/segment_correlator_125/final/final.def \
  ECO_DEF_scan_correlator=build/scan_correlator_125/final/final.def \
  START_DEF_segment_correlator=build/segment_correlator_eco/final/final.def \
  START_DEF_scan_correlator=build/scan_correlator_blanking/final/final.def \
  ECO_LEFS_scan_correlator='$(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) $(GRADE_PARTITION_LEF)' \
  IR_TOP=scan_correlator_125 IR_PARTITION=segment_correlator_125 \
  FLAT_NETLIST_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_125/layout/final.v \
  FLAT_NETLIST_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_125/layout/final.v \
  FLAT_PARASITICS_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_125/parasitics \
  FLAT_PARASITICS_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_125/parasitics \
  SOURCES_ABSTRACT=$(GRADE_PARTITION_LEF) SOURCES_FLOORPLAN=build/scan_correlator_125/floorplan/scan_correlator.def \
  POWER_SOURCES=signoff/segment_correlator_125_sources.toml CHECKS_BUILD=$(GRADE_CHECKS)

# Each check writes its log, and its reports if any, to a folder of its own.
grade_check = mkdir -p $(GRADE_CHECKS)/$1 && $(MAKE) --no-print-directory $2 $(grade_layout) 2>&1 \
  | tee $(GRADE_CHECKS)/$1/check.log || status=1;

# The grade's partition takes feed points of its own, generated from its abstract and the grade's top floorplan.
grade-power-sources:
	$(MAKE) --no-print-directory power-sources $(grade_layout)

grade-own-checks: kit-update
	status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  $(call grade_check,banned_$(level),check-eco-banned-$(level)) \
	  $(call grade_check,macros_$(level),check-eco-macros-$(level)) \
	  $(call grade_check,hold_$(level),check-hold-$(level)) \
	  $(call grade_check,scan_shift_$(level),check-scan-$(level)) \
	  $(call grade_check,reset_x_$(level),check-reset-$(level))) \
	$(call grade_check,ir,check-ir) \
	$(call grade_check,flat_timing,check-flat-timing) \
	$(call grade_check,flat_clock,check-flat-clock) \
	$(call grade_check,power_sources,check-power-sources) \
	exit $$status

.PHONY: grade-power-sources grade-own-checks

# OWN CHECKS ON RELEASE 1.3
# The spare base and the metal-only change of both levels, each check in a folder of its own. Outline, macros and
# pins are held to release 1.1. The chains are traced through the final netlists, the partition's as placement
# stitched them and the top's as the blanking change left them.
SPARE_KIT_LEF = $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_1P_512x64_c2_bm_bist)
release13_partition_lef = build/segment_correlator_$1/views/segment_correlator.lef
release13_top_lefs = $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) $(call release13_partition_lef,$1)
RELEASE13_DESIGN_segment_correlator_spares = designs/segment_correlator.json
RELEASE13_DESIGN_scan_correlator_spares = build/sector_blanking/design.json
RELEASE13_DESIGN_segment_correlator_metal = build/min_range_detect/designs/segment_correlator.json
RELEASE13_DESIGN_scan_correlator_metal = build/min_range_detect/design.json
RELEASE13_SYNTH_segment_correlator_spares = build/segment_correlator/synth/synth.v
RELEASE13_SYNTH_scan_correlator_spares = build/scan_correlator_blanking/synth/synth.v
RELEASE13_SYNTH_segment_correlator_metal = build/segment_correlator_metal/synth/synth.v
RELEASE13_SYNTH_scan_correlator_metal = build/scan_correlator_metal/synth/synth.v

# $(call release13_layout,spares|metal)
release13_layout = RESET_DESIGN_segment_correlator=$(RELEASE13_DESIGN_segment_correlator_$1) \
  RESET_DESIGN_scan_correlator=$(RELEASE13_DESIGN_scan_correlator_$1) \
  SCAN_NETLIST_segment_correlator=build/segment_correlator_$1/final/final.v \
  SCAN_CHAINS_segment_correlator=build/segment_correlator/place/scan.json \
  SCAN_NETLIST_scan_correlator=build/scan_correlator_$1/final/final.v \
  SCAN_CHAINS_scan_correlator=build/scan_correlator_blanking/final/scan.json \
  RESET_NETLISTS_segment_correlator=$(RELEASE13_SYNTH_segment_correlator_$1) \
  RESET_NETLISTS_scan_correlator='$(RELEASE13_SYNTH_segment_correlator_$1) $(RELEASE13_SYNTH_scan_correlator_$1)' \
  HOLD_DEF_segment_correlator=build/segment_correlator_$1/final/final.def \
  HOLD_DEF_scan_correlator=build/scan_correlator_$1/final/final.def \
  HOLD_LEFS_scan_correlator='$(call release13_top_lefs,$1)' \
  ECO_DEF_segment_correlator=build/segment_correlator_$1/final/final.def \
  ECO_DEF_scan_correlator=build/scan_correlator_$1/final/final.def \
  START_DEF_segment_correlator=build/segment_correlator_eco/final/final.def \
  START_DEF_scan_correlator=build/scan_correlator_blanking/final/final.def \
  ECO_LEFS_scan_correlator='$(call release13_top_lefs,$1)' \
  IR_TOP=scan_correlator_$1 IR_PARTITION=segment_correlator_$1 \
  FLAT_NETLIST_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_$1/layout/final.v \
  FLAT_NETLIST_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_$1/layout/final.v \
  FLAT_PARASITICS_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_$1/parasitics \
  FLAT_PARASITICS_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_$1/parasitics \
  CHECKS_BUILD=$(CHECKS_BUILD)/$1

# Spare clusters: mix, banned cells, ties and the reach from every register. A spare base has no spare in use.
SPARE_REACH_UM = 150
check-spares-%: $(KIT_UPDATE)/summary.txt
	$(PYTHON) scripts/spare_check.py --def build/$*/final/final.def --banned $(KIT_UPDATE)/banned.txt \
	  --reach $(SPARE_REACH_UM) $(if $(filter %_metal,$*),--used) \
	  --lef $(if $(filter scan_%,$*),$(call release13_top_lefs,$(lastword $(subst _, ,$*))),$(SPARE_KIT_LEF))

# Masks of a metal-only change: the layers whose shapes differ from the spare base's GDS, with no cell placed or
# removed and TopVia1 and TopMetal1 unchanged.
check-masks-%:
	$(PYTHON) scripts/mask_diff.py build/$*_spares/final/final.gds build/$*_metal/final/final.gds --map $(PLATFORM_DIR)/sg13g2.map --frozen TopVia1 TopMetal1

# Each check writes its log, and its reports if any, to a folder of its own.
release13_check = mkdir -p $(CHECKS_BUILD)/$1/$2 && $(MAKE) --no-print-directory $3 $(call release13_layout,$1) \
  2>&1 | tee $(CHECKS_BUILD)/$1/$2/check.log || status=1;

release13-own-checks: kit-update
	status=0; \
	$(foreach variant,spares metal,\
	  $(foreach level,$(CHECK_LEVELS),\
	    $(call release13_check,$(variant),spares_$(level),check-spares-$(level)_$(variant)) \
	    $(call release13_check,$(variant),banned_$(level),check-eco-banned-$(level)) \
	    $(call release13_check,$(variant),macros_$(level),check-eco-macros-$(level)) \
	    $(call release13_check,$(variant),hold_$(level),check-hold-$(level)) \
	    $(call release13_check,$(variant),scan_shift_$(level),check-scan-$(level)) \
	    $(call release13_check,$(variant),reset_x_$(level),check-reset-$(level))) \
	  $(if $(filter metal,$(variant)),$(foreach level,$(CHECK_LEVELS),\
	    $(call release13_check,$(variant),masks_$(level),check-masks-$(level)))) \
	  $(call release13_check,$(variant),ir,check-ir) \
	  $(call release13_check,$(variant),flat_timing,check-flat-timing) \
	  $(call release13_check,$(variant),flat_clock,check-flat-clock)) \
	exit $$status

.PHONY: release13-own-checks

# A TOP'S GDS UNDER THE KIT'S FULL RULES
# A top's configuration runs the kit's main DRC rules. These run the extra rules through sign-off's own DRC, from a
# copy of the configuration without [decks], and the kit's antenna deck in a stricter copy in which a diode counts
# only where it lies on the net itself. Both copies are made under build/ at run time.
DECKS_BUILD = build/decks
KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
decks_level = $(if $(filter scan_%,$1),scan_correlator,segment_correlator)

check-extra-drc-%:
	mkdir -p $(DECKS_BUILD)/$*
	sed '/^\[decks\]/,$$d' signoff/$*.toml >$(DECKS_BUILD)/$*/config.toml
	signoff run $(DECKS_BUILD)/$*/config.toml --only drc --out $(DECKS_BUILD)/$*/run -j $(or $(DECKS_JOBS),8)

check-strict-antenna-%:
	mkdir -p $(DECKS_BUILD)/$*
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc >$(DECKS_BUILD)/$*/strict.drc
	klayout -b -r $(DECKS_BUILD)/$*/strict.drc -rd input=build/$*/final/final.gds -rd topcell=$(call decks_level,$*) \
	  -rd threads=$(or $(DECKS_JOBS),8) -rd report=$(abspath $(DECKS_BUILD)/$*/antenna.lyrdb) \
	  >$(DECKS_BUILD)/$*/antenna.log 2>&1
	markers=$$(grep -c '<item>' $(DECKS_BUILD)/$*/antenna.lyrdb) || test "$$markers" = 0; \
	echo "strict antenna deck on build/$*/final/final.gds: $$markers markers"; test "$$markers" = 0

.PHONY: check-extra-drc-% check-strict-antenna-%

# OWN CHECKS ON RELEASE 1.4
# The low-power layouts of both levels and their sign-off runs, each check in a folder of its own. Outline, macros
# and pins are held to release 1.1, and the chains are traced through the final netlists with placement's chains.
LP_CHECKS = $(CHECKS_BUILD)/lp
LP_PARTITION_LEF = build/segment_correlator_lp/views/segment_correlator.lef
LP_TOP_LEFS = $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) $(LP_PARTITION_LEF)
lp_layout = RESET_DESIGN_segment_correlator=build/low_power/designs/segment_correlator.json \
  RESET_DESIGN_scan_correlator=build/low_power/design.json \
  SCAN_NETLIST_segment_correlator=build/segment_correlator_lp/final/final.v \
  SCAN_CHAINS_segment_correlator=build/segment_correlator_lp/base/place/scan.json \
  SCAN_NETLIST_scan_correlator=build/scan_correlator_lp/final/final.v \
  SCAN_CHAINS_scan_correlator=build/scan_correlator_lp/base/place/scan.json \
  RESET_NETLISTS_segment_correlator=build/segment_correlator_lp/synth/synth.v \
  RESET_NETLISTS_scan_correlator='build/segment_correlator_lp/synth/synth.v build/scan_correlator_lp/synth/synth.v' \
  HOLD_DEF_segment_correlator=build/segment_correlator_lp/final/final.def \
  HOLD_DEF_scan_correlator=build/scan_correlator_lp/final/final.def \
  HOLD_LEFS_scan_correlator='$(LP_TOP_LEFS)' \
  ECO_DEF_segment_correlator=build/segment_correlator_lp/final/final.def \
  ECO_DEF_scan_correlator=build/scan_correlator_lp/final/final.def \
  START_DEF_segment_correlator=build/segment_correlator_eco/final/final.def \
  START_DEF_scan_correlator=build/scan_correlator_blanking/final/final.def \
  ECO_LEFS_scan_correlator='$(LP_TOP_LEFS)' \
  IR_TOP=scan_correlator_lp IR_PARTITION=segment_correlator_lp \
  FLAT_NETLIST_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_lp/layout/final.v \
  FLAT_NETLIST_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_lp/layout/final.v \
  FLAT_PARASITICS_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_lp/parasitics \
  FLAT_PARASITICS_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_lp/parasitics \
  CHECKS_BUILD=$(LP_CHECKS)

lp_check = mkdir -p $(LP_CHECKS)/$1 && $(MAKE) --no-print-directory $2 $(lp_layout) 2>&1 \
  | tee $(LP_CHECKS)/$1/check.log || status=1;

lp-own-checks: kit-update
	status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  $(call lp_check,spares_$(level),check-spares-$(level)_lp) \
	  $(call lp_check,banned_$(level),check-eco-banned-$(level)) \
	  $(call lp_check,macros_$(level),check-eco-macros-$(level)) \
	  $(call lp_check,hold_$(level),check-hold-$(level)) \
	  $(call lp_check,scan_shift_$(level),check-scan-$(level)) \
	  $(call lp_check,reset_x_$(level),check-reset-$(level)) \
	  $(call lp_check,lockstep_$(level),lockstep-$(level))) \
	$(call lp_check,ir,check-ir) \
	$(call lp_check,flat_timing,check-flat-timing) \
	$(call lp_check,flat_clock,check-flat-clock) \
	exit $$status

.PHONY: lp-own-checks

# OWN CHECKS ON RELEASE 1.5
# The compact layouts of both levels and their sign-off runs, each check in a folder of its own. The floorplan checks
# hold the utilization as the placer counts it, the placed density beside the macros, the macro sites of the compact
# floorplan, and every pin's edge and order against release 1.4 (and the partition's layer and pitch too).
COMPACT_CHECKS = $(CHECKS_BUILD)/compact
COMPACT_PARTITION_LEF = build/segment_correlator_compact/views/segment_correlator.lef
COMPACT_PARTITION_LEFS = $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_1P_512x64_c2_bm_bist)
COMPACT_TOP_LEFS = $(KIT_LEF) $(call SRAM_LEF,RM_IHPSG13_2P_512x32_c2_bm_bist) $(COMPACT_PARTITION_LEF)
COMPACT_LEFS_segment_correlator = $(COMPACT_PARTITION_LEFS)
COMPACT_LEFS_scan_correlator = $(COMPACT_TOP_LEFS)
COMPACT_UTILIZATION_segment_correlator = 68       # cells and banks before scan over the core
COMPACT_DENSITY_segment_correlator = 85           # the placer's target density
COMPACT_DENSITY_scan_correlator = 60
COMPACT_PITCH_segment_correlator = --pitch
compact_def = build/$1_compact/final/final.def
compact_layout = RESET_DESIGN_segment_correlator=build/low_power/designs/segment_correlator.json \
  RESET_DESIGN_scan_correlator=build/low_power/design.json \
  SCAN_NETLIST_segment_correlator=build/segment_correlator_compact/final/final.v \
  SCAN_CHAINS_segment_correlator=build/segment_correlator_compact/base/place/scan.json \
  SCAN_NETLIST_scan_correlator=build/scan_correlator_compact/final/final.v \
  SCAN_CHAINS_scan_correlator=build/scan_correlator_compact/base/place/scan.json \
  RESET_NETLISTS_segment_correlator=build/segment_correlator_lp/synth/synth.v \
  RESET_NETLISTS_scan_correlator='build/segment_correlator_lp/synth/synth.v build/scan_correlator_lp/synth/synth.v' \
  HOLD_DEF_segment_correlator=$(call compact_def,segment_correlator) \
  HOLD_DEF_scan_correlator=$(call compact_def,scan_correlator) \
  HOLD_LEFS_scan_correlator='$(COMPACT_TOP_LEFS)' \
  ECO_DEF_segment_correlator=$(call compact_def,segment_correlator) \
  ECO_DEF_scan_correlator=$(call compact_def,scan_correlator) \
  IR_TOP=scan_correlator_compact IR_PARTITION=segment_correlator_compact \
  POWER_SOURCES=signoff/segment_correlator_compact_sources.toml SOURCES_ABSTRACT=$(COMPACT_PARTITION_LEF) \
  SOURCES_FLOORPLAN=build/scan_correlator_compact/base/floorplan/scan_correlator.def \
  FLAT_NETLIST_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_compact/layout/final.v \
  FLAT_NETLIST_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_compact/layout/final.v \
  FLAT_PARASITICS_segment_correlator=$(SIGNOFF_OUT)/segment_correlator_compact/parasitics \
  FLAT_PARASITICS_scan_correlator=$(SIGNOFF_OUT)/scan_correlator_compact/parasitics \
  CHECKS_BUILD=$(COMPACT_CHECKS)

check-utilization-%_compact:
	$(PYTHON) scripts/compact_check.py utilization --area-report build/$*_compact/base/floorplan/area.rpt \
	  --def $(call compact_def,$*) $(if $(COMPACT_UTILIZATION_$*),--target $(COMPACT_UTILIZATION_$*))

check-density-%_compact:
	$(PYTHON) scripts/compact_check.py density --def $(call compact_def,$*) --lef $(COMPACT_LEFS_$*) \
	  --limit $(COMPACT_DENSITY_$*)

check-pins-%_compact:
	$(PYTHON) scripts/compact_check.py pins --reference build/$*_lp/final/final.def --def $(call compact_def,$*) \
	  $(COMPACT_PITCH_$*)

check-macros-%_compact:
	$(PYTHON) scripts/compact_check.py macros --level $* --def $(call compact_def,$*) --lef $(COMPACT_LEFS_$*)

compact_check = mkdir -p $(COMPACT_CHECKS)/$1 && $(MAKE) --no-print-directory $2 $(compact_layout) 2>&1 \
  | tee $(COMPACT_CHECKS)/$1/check.log || status=1;

compact-own-checks: kit-update
	status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  $(call compact_check,spares_$(level),check-spares-$(level)_compact) \
	  $(call compact_check,banned_$(level),check-eco-banned-$(level)) \
	  $(call compact_check,macros_$(level),check-macros-$(level)_compact) \
	  $(call compact_check,utilization_$(level),check-utilization-$(level)_compact) \
	  $(call compact_check,density_$(level),check-density-$(level)_compact) \
	  $(call compact_check,pins_$(level),check-pins-$(level)_compact) \
	  $(call compact_check,hold_$(level),check-hold-$(level)) \
	  $(call compact_check,scan_shift_$(level),check-scan-$(level)) \
	  $(call compact_check,reset_x_$(level),check-reset-$(level))) \
	$(call compact_check,power_sources,check-power-sources) \
	$(call compact_check,ir,check-ir) \
	$(call compact_check,flat_timing,check-flat-timing) \
	$(call compact_check,flat_clock,check-flat-clock) \
	exit $$status

.PHONY: compact-own-checks
