SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS = segment_correlator scan_correlator
THREADS = 4
SIGNOFF_JOBS = 8                        # checks that a whole sign-off run takes side by side

all: $(addprefix synth-,$(LEVELS))

include tools/tools.mk
-include flow/flow.mk
-include flow/grade.mk
-include flow/spares.mk
-include flow/low_power.mk
-include flow/compact.mk
include flow/handoff.mk
include scripts/checks.mk

# RTL
# Each level reads the files that its design description lists for sign-off, in the same order.
DESIGN_segment_correlator = designs/segment_correlator.json
DESIGN_scan_correlator = design.json
design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $1 2>/dev/null)
RTL_segment_correlator := $(call design_files,$(DESIGN_segment_correlator))
RTL_scan_correlator := $(call design_files,$(DESIGN_scan_correlator))
BLACKBOXES_scan_correlator = segment_correlator
CLOCKS_segment_correlator = clk_core
CLOCKS_scan_correlator = clk_core clk_cfg clk_det
RESETS_segment_correlator = rst_core_n
RESETS_scan_correlator = rst_core_n rst_cfg_n rst_det_n

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage reruns on
# content and not on dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $1; echo '$2'; } >$@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
synth-%: build/%/synth/synth.v
	@grep -E '^(cells|registers|area|worst slack)' build/$*/synth/results.txt | sed 's/^/$*: /'

$(LEVELS:%=build/%/synth/inputs.sha256): build/%/synth/inputs.sha256: FORCE
	$(if $(RTL_$*),,$(error $(DESIGN_$*) lists no RTL files))
	$(call stamp,$(RTL_$*) constraints/$*.sdc $(SYNTHESIS_FILES),$(SYNTHESIS_VERSION) $(BLACKBOXES_$*))

$(LEVELS:%=build/%/synth/synth.v): build/%/synth/synth.v: build/%/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_BLACKBOXES='$(BLACKBOXES_$*)' $(SYNTHESIS) $* $(@D) $(RTL_$*) >$(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Error)' $(@D)/synth.log || true

# TIMING AFTER SYNTHESIS
# A top is timed flat, with the partition's netlist under each instance.
TIMING_NETLISTS_segment_correlator = build/segment_correlator/synth/synth.v
TIMING_NETLISTS_scan_correlator = build/segment_correlator/synth/synth.v build/scan_correlator/synth/synth.v

timing-%: build/%/synth/timing/summary.txt
	@sed 's/^/$*: /' $<
	@head -12 build/$*/synth/timing/worst.txt

$(LEVELS:%=build/%/synth/timing/inputs.sha256): build/%/synth/timing/inputs.sha256: FORCE $$(TIMING_NETLISTS_$$*)
	$(call stamp,$(TIMING_NETLISTS_$*) constraints/$*.sdc scripts/synth_timing.tcl,$(PNR_VERSION))

$(LEVELS:%=build/%/synth/timing/summary.txt): build/%/synth/timing/summary.txt: build/%/synth/timing/inputs.sha256
	LEVEL=$* NETLIST='$(TIMING_NETLISTS_$*)' REPORTS=$(@D) \
	  $(PNR) -exit -no_init -threads $(THREADS) scripts/synth_timing.tcl >$(@D)/timing.log 2>&1

# EQUIVALENCE
# NETLIST names a later netlist of the flow, such as the placed one with scan. The synthesis stages still guide
# the proof.
equiv-%: build/%/synth/synth.v
	$(EQUIVALENCE) $* $(or $(NETLIST),$<) build/$*/synth/stages build/$*/equivalence \
	  '$(CLOCKS_$*)' '$(RESETS_$*)' $(RTL_$*)

# EARLY SIGN-OFF
# The partition is judged on the DEF that CI places; CI doesn't place the top, so its netlist stands in.
EARLY_INPUT_segment_correlator = build/segment_correlator/place/segment_correlator.def
EARLY_INPUT_scan_correlator = build/scan_correlator/synth/synth.v

EARLY_DEPENDS_segment_correlator = build/segment_correlator/place/segment_correlator.odb
EARLY_DEPENDS_scan_correlator = $(EARLY_INPUT_scan_correlator)

early-%: $$(EARLY_DEPENDS_$$*)
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/synth/early_$* -j $(THREADS)

# MODEL AND BENCHES
model-test:
	python3 -m unittest discover -s model

# Lock, design description, bench runs, mutants and coverage of each level, each with its own output folder.
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/ci/function_$* -j $(THREADS)

# CONTINUOUS INTEGRATION
ci-synth: $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# The partition is proved on the last netlist that CI builds, placed and with its scan chains.
ci-equiv: place-segment_correlator
	$(MAKE) equiv-segment_correlator NETLIST=build/segment_correlator/place/segment_correlator.v

test: model-test $(addprefix function-,$(LEVELS)) blanking-model-test function-scan_correlator_blanking ci-synth \
  ci-place ci-equiv ci-grade min-range-model-test function-pair-metal function-pair-lp lockstep-segment_correlator \
  lockstep-scan_correlator ci-compact

# Both levels of a release's configurations side by side, each run with its own output folder and log, which are
# printed when both have ended.
FUNCTION_PAIR_DEPENDS_metal = $(MIN_RANGE_DESIGN)
FUNCTION_PAIR_DEPENDS_lp = $(LOW_POWER_DESIGN)

function-pair-%: $$(FUNCTION_PAIR_DEPENDS_$$*) kit-update
	mkdir -p build/ci
	status=0; pids=; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_$*.toml --only lock,design,bench,mutants,coverage --out build/ci/function_$${level}_$* \
	    -j $(THREADS) >build/ci/function_$${level}_$*.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(LEVELS:%=build/ci/function_%_$*.log); \
	exit $$status

# RELEASE 1.1: DETECTION BLANKING
# The change's patches apply to a copy of the frozen sources, and the copy's design description names the copied
# files, so that the frozen design still builds as it stands. The top is synthesized again from the copy.
BLANKING_PATCHES := $(sort $(wildcard eco/sector_blanking/*.patch))
BLANKING_COPY = build/sector_blanking
BLANKING_DESIGN = $(BLANKING_COPY)/design.json
BLANKING_RTL := $(call design_files,design.json)
BLANKING_FROZEN := $(BLANKING_RTL) $(sort $(wildcard model/*.py tb/*.sv tests/cases/*.txt)) design.json
RTL_scan_correlator_blanking = $(addprefix $(BLANKING_COPY)/,$(BLANKING_RTL))

$(BLANKING_COPY)/inputs.sha256: FORCE
	$(call stamp,$(BLANKING_PATCHES) $(BLANKING_FROZEN),)

$(BLANKING_DESIGN): $(BLANKING_COPY)/inputs.sha256
	rm -rf $(addprefix $(@D)/,rtl model tb tests design.json)
	cp -r rtl model tb tests design.json $(@D)/
	for patch in $(BLANKING_PATCHES); do patch -p1 -s -d $(@D) <$$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; folder = sys.argv[1]; path = folder + "/design.json"; design = json.load(open(path)); \
	  copy = lambda name: folder + "/" + name; bench = design["bench"]; \
	  design["files"] = [copy(name) for name in design["files"]]; design["model"] = copy(design["model"]); \
	  bench["files"] = [copy(name) for name in bench["files"]]; bench["data"] = [copy(name) for name in bench["data"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(@D)

build/scan_correlator_blanking/synth/inputs.sha256: $(BLANKING_DESIGN) FORCE
	$(call stamp,$(RTL_scan_correlator_blanking) constraints/scan_correlator.sdc $(SYNTHESIS_FILES),$(SYNTHESIS_VERSION) segment_correlator)

build/scan_correlator_blanking/synth/synth.v: build/scan_correlator_blanking/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_BLACKBOXES=segment_correlator $(SYNTHESIS) scan_correlator $(@D) $(RTL_scan_correlator_blanking) \
	  >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Error)' $(@D)/synth.log || true

blanking-sources: $(BLANKING_DESIGN)
synth-scan_correlator_blanking: build/scan_correlator_blanking/synth/synth.v
	@grep -E '^(cells|registers|area|worst slack)' $(<D)/results.txt | sed 's/^/scan_correlator_blanking: /'

# The patched model's unit tests, and the design, bench, mutant and coverage checks of the changed top. Its
# configuration names the updated kit's corners, so the kit update is written first.
blanking-model-test: $(BLANKING_DESIGN)
	cd $(BLANKING_COPY) && python3 -m unittest discover -s model

function-scan_correlator_blanking: $(BLANKING_DESIGN) kit-update
	signoff run signoff/scan_correlator_blanking.toml --only lock,design,bench,mutants,coverage \
	  --out build/ci/function_scan_correlator_blanking -j $(THREADS)

.PHONY: blanking-sources synth-scan_correlator_blanking blanking-model-test function-scan_correlator_blanking

# RELEASE 1.2: SPEED GRADE 125 MHZ
# The grade synthesizes both levels again from the release 1.1 sources, the partition's frozen RTL and the top of the
# blanking copy, at the grade's period on the updated kit. Its design descriptions are the released ones with the
# grade's clocks, and each bench run takes the grade's period.
GRADE_PERIOD_NS ?= 8.0
GRADE_LIBERTY = $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RTL_segment_correlator_125 = $(RTL_segment_correlator)
RTL_scan_correlator_125 = $(RTL_scan_correlator_blanking)
GRADE_DESIGN_SOURCE_segment_correlator = $(DESIGN_segment_correlator)
GRADE_DESIGN_SOURCE_scan_correlator = $(BLANKING_DESIGN)
GRADE_SYNTH = build/segment_correlator_125/synth/synth.v build/scan_correlator_125/synth/synth.v

build/%_125/design.json: $$(GRADE_DESIGN_SOURCE_$$*) scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --source $< --period $(GRADE_PERIOD_NS) --output $@

$(GRADE_SYNTH:%/synth.v=%/inputs.sha256): build/%_125/synth/inputs.sha256: build/%_125/design.json \
  $(KIT_UPDATE)/summary.txt FORCE
	$(call stamp,$(RTL_$*_125) constraints/$*.sdc $(SYNTHESIS_FILES) $(GRADE_LIBERTY),$(SYNTHESIS_VERSION) \
	  $(BLACKBOXES_$*) CORE_PERIOD_NS=$(GRADE_PERIOD_NS))

$(GRADE_SYNTH): build/%_125/synth/synth.v: build/%_125/synth/inputs.sha256
	rm -rf $(@D)/stages
	CORE_PERIOD_NS=$(GRADE_PERIOD_NS) SYNTH_CELL_LIBERTY=$(GRADE_LIBERTY) SYNTH_BLACKBOXES='$(BLACKBOXES_$*)' \
	  $(SYNTHESIS) $* $(@D) $(RTL_$*_125) >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Error)' $(@D)/synth.log || true

synth-%_125: build/%_125/synth/synth.v
	@grep -E '^(cells|registers|area|worst slack)' $(<D)/results.txt | sed 's/^/$*_125: /'

# The grade's partition is judged early on its netlist, as the released top is.
early-segment_correlator_125: build/segment_correlator_125/synth/synth.v
	signoff run signoff/segment_correlator_125.toml --early $< --out build/synth/early_segment_correlator_125 \
	  -j $(THREADS)

function-%_125: build/%_125/design.json kit-update
	signoff run signoff/$*_125.toml --only lock,design,bench,mutants,coverage --out build/ci/function_$*_125 \
	  -j $(THREADS)

# The grade's design descriptions, which CI checks with its partition's early run.
design-%_125: build/%_125/design.json kit-update
	signoff run signoff/$*_125.toml --only lock,design --out build/ci/design_$*_125 -j $(THREADS)

ci-grade: early-segment_correlator_125 design-segment_correlator_125 design-scan_correlator_125

.PHONY: early-segment_correlator_125 ci-grade

# RELEASE 1.3: SPARE CELLS AND THE MINIMUM-RANGE DETECT RULE
# The change's patches apply after the blanking patches to a copy of the frozen sources. Both levels are synthesized
# again from the copy, each netlist being the reference for its level's metal-only change.
MIN_RANGE_PATCHES := $(sort $(wildcard eco/min_range_detect/*.patch))
MIN_RANGE_COPY = build/min_range_detect
MIN_RANGE_DESIGN = $(MIN_RANGE_COPY)/design.json
MIN_RANGE_PARTITION_DESIGN = $(MIN_RANGE_COPY)/designs/segment_correlator.json
RTL_segment_correlator_metal = $(addprefix $(MIN_RANGE_COPY)/,$(call design_files,$(DESIGN_segment_correlator)))
RTL_scan_correlator_metal = $(addprefix $(MIN_RANGE_COPY)/,$(BLANKING_RTL))
METAL_SYNTH = build/segment_correlator_metal/synth/synth.v build/scan_correlator_metal/synth/synth.v

$(MIN_RANGE_COPY)/inputs.sha256: FORCE
	$(call stamp,$(BLANKING_PATCHES) $(MIN_RANGE_PATCHES) $(BLANKING_FROZEN) $(DESIGN_segment_correlator),)

$(MIN_RANGE_DESIGN): $(MIN_RANGE_COPY)/inputs.sha256
	rm -rf $(addprefix $(@D)/,rtl model tb tests designs design.json)
	cp -r rtl model tb tests designs design.json $(@D)/
	for patch in $(BLANKING_PATCHES) $(MIN_RANGE_PATCHES); do patch -p1 -s -d $(@D) <$$patch || exit 1; done
	for design in design.json designs/segment_correlator.json; do \
	  $(PYTHON) -c 'import json, sys; folder, path = sys.argv[1], sys.argv[1] + "/" + sys.argv[2]; \
	    design = json.load(open(path)); copy = lambda name: folder + "/" + name; bench = design["bench"]; \
	    design["files"] = [copy(name) for name in design["files"]]; design["model"] = copy(design["model"]); \
	    bench["files"] = [copy(name) for name in bench["files"]]; bench["data"] = [copy(name) for name in bench["data"]]; \
	    json.dump(design, open(path, "w"), indent=2)' $(@D) $$design || exit 1; \
	done

$(MIN_RANGE_PARTITION_DESIGN): $(MIN_RANGE_DESIGN)

$(METAL_SYNTH:%/synth.v=%/inputs.sha256): build/%_metal/synth/inputs.sha256: $(MIN_RANGE_DESIGN) FORCE
	$(call stamp,$(RTL_$*_metal) constraints/$*.sdc $(SYNTHESIS_FILES),$(SYNTHESIS_VERSION) $(BLACKBOXES_$*))

$(METAL_SYNTH): build/%_metal/synth/synth.v: build/%_metal/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_BLACKBOXES='$(BLACKBOXES_$*)' $(SYNTHESIS) $* $(@D) $(RTL_$*_metal) >$(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Error)' $(@D)/synth.log || true

min-range-sources: $(MIN_RANGE_DESIGN)
synth-%_metal: build/%_metal/synth/synth.v
	@grep -E '^(cells|registers|area|worst slack)' $(<D)/results.txt | sed 's/^/$*_metal: /'

# The patched model's unit tests, and the design, bench, mutant and coverage checks of both changed levels.
min-range-model-test: $(MIN_RANGE_DESIGN)
	cd $(MIN_RANGE_COPY) && python3 -m unittest discover -s model

function-%_metal: $(MIN_RANGE_DESIGN) kit-update
	signoff run signoff/$*_metal.toml --only lock,design,bench,mutants,coverage --out build/ci/function_$*_metal \
	  -j $(THREADS)

.PHONY: min-range-sources min-range-model-test

# RELEASE 1.4: POWER RECOVERY
# The patch set gates clocks only. It applies after the blanking and minimum-range patches to a copy of the frozen
# sources, and both levels are synthesized from the copy on the updated kit at 115 MHz.
LOW_POWER_PATCHES := $(sort $(wildcard eco/low_power/*.patch))
LOW_POWER_COPY = build/low_power
LOW_POWER_DESIGN = $(LOW_POWER_COPY)/design.json
LOW_POWER_PARTITION_DESIGN = $(LOW_POWER_COPY)/designs/segment_correlator.json
RTL_segment_correlator_lp = $(addprefix $(LOW_POWER_COPY)/,$(call design_files,$(DESIGN_segment_correlator)))
RTL_scan_correlator_lp = $(addprefix $(LOW_POWER_COPY)/,$(BLANKING_RTL))
LP_SYNTH = build/segment_correlator_lp/synth/synth.v build/scan_correlator_lp/synth/synth.v
LP_LIBERTY = $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(LOW_POWER_COPY)/inputs.sha256: FORCE
	$(call stamp,$(BLANKING_PATCHES) $(MIN_RANGE_PATCHES) $(LOW_POWER_PATCHES) $(BLANKING_FROZEN) \
	  $(DESIGN_segment_correlator),)

$(LOW_POWER_DESIGN): $(LOW_POWER_COPY)/inputs.sha256
	rm -rf $(addprefix $(@D)/,rtl model tb tests designs design.json)
	cp -r rtl model tb tests designs design.json $(@D)/
	for patch in $(BLANKING_PATCHES) $(MIN_RANGE_PATCHES) $(LOW_POWER_PATCHES); do \
	  patch -p1 -s -d $(@D) <$$patch || exit 1; \
	done
	for design in design.json designs/segment_correlator.json; do \
	  $(PYTHON) -c 'import json, sys; folder, path = sys.argv[1], sys.argv[1] + "/" + sys.argv[2]; \
	    design = json.load(open(path)); copy = lambda name: folder + "/" + name; bench = design["bench"]; \
	    design["files"] = [copy(name) for name in design["files"]]; design["model"] = copy(design["model"]); \
	    bench["files"] = [copy(name) for name in bench["files"]]; bench["data"] = [copy(name) for name in bench["data"]]; \
	    json.dump(design, open(path, "w"), indent=2)' $(@D) $$design || exit 1; \
	done

$(LOW_POWER_PARTITION_DESIGN): $(LOW_POWER_DESIGN)

$(LP_SYNTH:%/synth.v=%/inputs.sha256): build/%_lp/synth/inputs.sha256: $(LOW_POWER_DESIGN) \
  $(KIT_UPDATE)/summary.txt FORCE
	$(call stamp,$(RTL_$*_lp) constraints/$*.sdc $(SYNTHESIS_FILES) $(LP_LIBERTY),$(SYNTHESIS_VERSION) \
	  $(BLACKBOXES_$*))

$(LP_SYNTH): build/%_lp/synth/synth.v: build/%_lp/synth/inputs.sha256
	rm -rf $(@D)/stages
	SYNTH_CELL_LIBERTY=$(LP_LIBERTY) SYNTH_BLACKBOXES='$(BLACKBOXES_$*)' $(SYNTHESIS) $* $(@D) $(RTL_$*_lp) \
	  >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|Error)' $(@D)/synth.log || true

low-power-sources: $(LOW_POWER_DESIGN)
synth-%_lp: build/%_lp/synth/synth.v
	@grep -E '^(cells|registers|area|worst slack)' $(<D)/results.txt | sed 's/^/$*_lp: /'

# The design, bench, mutant and coverage checks of both levels, with the locked benches and the released patches.
function-%_lp: $(LOW_POWER_DESIGN) kit-update
	signoff run signoff/$*_lp.toml --only lock,design,bench,mutants,coverage --out build/ci/function_$*_lp \
	  -j $(THREADS)

# The release 1.3 and release 1.4 copies of a level run side by side on every bench run, port by port.
LOCKSTEP_DESIGN_segment_correlator = designs/segment_correlator.json
LOCKSTEP_DESIGN_scan_correlator = design.json

lockstep-%: $(MIN_RANGE_DESIGN) $(LOW_POWER_DESIGN)
	$(PYTHON) scripts/lockstep.py --reference $(MIN_RANGE_COPY)/$(LOCKSTEP_DESIGN_$*) \
	  --changed $(LOW_POWER_COPY)/$(LOCKSTEP_DESIGN_$*) --simulate '$(SIMULATION)' --work build/lockstep/$* \
	  -j $(THREADS)

.PHONY: low-power-sources

# RELEASE 1.5: AREA RECOVERY
# The compact levels are laid out from the low-power copy's netlists, so their function checks are those of the
# low-power configurations, under the compact configurations' names.
function-%_compact: $(LOW_POWER_DESIGN) kit-update
	signoff run signoff/$*_compact.toml --only lock,design,bench,mutants,coverage --out build/ci/function_$*_compact \
	  -j $(THREADS)

design-%_compact: $(LOW_POWER_DESIGN) kit-update
	signoff run signoff/$*_compact.toml --only lock,design --out build/ci/design_$*_compact -j $(THREADS)

# CI checks the lock and design descriptions of both compact configurations. The RTL is release 1.4's, whose bench,
# mutant and coverage checks CI already runs; the layouts need the full routed flow and are left to make signoff.
ci-compact: design-segment_correlator_compact design-scan_correlator_compact

.PHONY: ci-compact

# SIGN-OFF
# Every layout is built first: each level from its sources to GDS, the kit-update ECO of both levels on their routed
# databases, the blanking change of release 1.1 on the top's ECO database, the 125 MHz grade of both levels, whose top
# takes its pins from release 1.1, release 1.3's spare bases and metal-only changes of both levels with the changed
# copy's netlists, which are the references for equivalence, release 1.4's low-power levels and release 1.5's
# compact levels. The sign-off runs then go in four streams side by side: the levels built from sources, the changes
# of releases 1.0 and 1.1 on routed databases, release 1.3's, and releases 1.4 and 1.5 together, each partition ahead
# of its top because the top's run needs the partition's verdict on the same GDS. Each run's printed verdict is kept
# in a log of its own. The project's own checks and the hand-off views follow. Every step runs, and the target fails
# if any of them failed.
SIGNOFF_STREAM_JOBS = 4
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_LAYOUTS = final-segment_correlator views-segment_correlator final-scan_correlator eco-segment_correlator \
  eco-views-segment_correlator eco-scan_correlator blanking-scan_correlator views-segment_correlator_125 \
  build/segment_correlator_125/final/final.gds build/scan_correlator_125/final/final.gds \
  spares-segment_correlator views-segment_correlator_spares spares-scan_correlator \
  metal-segment_correlator views-segment_correlator_metal metal-scan_correlator $(METAL_SYNTH) \
  lp-segment_correlator views-segment_correlator_lp lp-scan_correlator \
  compact-segment_correlator views-segment_correlator_compact compact-scan_correlator

signoff-levels:
	mkdir -p $(SIGNOFF_LOGS); status=0; \
	for name in segment_correlator scan_correlator segment_correlator_125 scan_correlator_125; do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_STREAM_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$$name.log || status=1; \
	done; \
	exit $$status

signoff-changes:
	mkdir -p $(SIGNOFF_LOGS); status=0; \
	for name in segment_correlator_eco scan_correlator_eco scan_correlator_blanking; do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_STREAM_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$$name.log || status=1; \
	done; \
	exit $$status

signoff-release13:
	mkdir -p $(SIGNOFF_LOGS); status=0; \
	for name in segment_correlator_spares scan_correlator_spares segment_correlator_metal scan_correlator_metal; do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_STREAM_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$$name.log || status=1; \
	done; \
	exit $$status

signoff-release14:
	mkdir -p $(SIGNOFF_LOGS); status=0; \
	for name in segment_correlator_lp scan_correlator_lp segment_correlator_compact scan_correlator_compact; do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_STREAM_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$$name.log || status=1; \
	done; \
	exit $$status

# The final DEF and GDS of every configuration. The records of releases 1.1 to 1.4 hold the layouts that those
# releases built at their own commits, which the present RTL no longer builds. layout-hashes writes the record of
# the layouts that this checkout builds, and check-layouts compares a build with it.
LAYOUT_CONFIGS = segment_correlator scan_correlator segment_correlator_eco scan_correlator_eco scan_correlator_blanking \
  segment_correlator_125 scan_correlator_125 segment_correlator_spares scan_correlator_spares segment_correlator_metal \
  scan_correlator_metal segment_correlator_lp scan_correlator_lp segment_correlator_compact scan_correlator_compact

layout-hashes:
	sha256sum $(foreach config,$(LAYOUT_CONFIGS),build/$(config)/final/final.def build/$(config)/final/final.gds) \
	  >runs/layouts.sha256

check-layouts:
	sha256sum --check runs/layouts.sha256

signoff: $(SIGNOFF_LAYOUTS)
	status=0; \
	$(MAKE) --no-print-directory -j 4 -k signoff-levels signoff-changes signoff-release13 signoff-release14 \
	  || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	$(MAKE) -k blanking-own-checks || status=1; \
	$(MAKE) -k grade-own-checks || status=1; \
	$(MAKE) -k release13-own-checks || status=1; \
	$(MAKE) -k lp-own-checks || status=1; \
	$(MAKE) -k compact-own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean-synth:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/equivalence) build/synth/early_*

.PHONY: all test model-test ci-synth ci-equiv signoff signoff-levels signoff-changes signoff-release13 \
  signoff-release14 layout-hashes check-layouts clean-synth
