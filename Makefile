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
  ci-place ci-equiv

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

# SIGN-OFF
# Every level from its sources to GDS, the partition first because the top's run needs the partition's verdict on
# the same GDS, then the kit-update ECO of both levels on their routed databases, the blanking change of release
# 1.1 on the top's ECO database, the project's own checks on every layout, and the hand-off views. Every step
# runs, and the target fails if any of them failed.
signoff: final-segment_correlator views-segment_correlator final-scan_correlator
	status=0; \
	signoff run signoff/segment_correlator.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/scan_correlator.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) eco-segment_correlator eco-views-segment_correlator eco-scan_correlator || status=1; \
	signoff run signoff/segment_correlator_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/scan_correlator_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) blanking-scan_correlator || status=1; \
	signoff run signoff/scan_correlator_blanking.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	$(MAKE) -k blanking-own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean-synth:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/equivalence) build/synth/early_*

.PHONY: all test model-test ci-synth ci-equiv signoff clean-synth
