# ============================================================================
# Makefile: build, test and sign-off of the stress engine
# ============================================================================

SHELL      := /bin/bash
THREADS    ?= 8
SIGNOFF    ?= signoff
FLOW_HOME  ?= /opt/orfs/flow
LEVELS     := shadow_slice stress_engine

.PHONY: all test ci lock bench mutants model clean

all: test

include flow/shadow_slice/flow.mk
include flow/stress_engine/flow.mk
include flow/stress_engine/eco.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only lock,design,bench \
	    --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only mutants \
	    --out build/signoff/$$level.mutants || exit 1; \
	done

model:
	model/run_models.sh build/model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks of the two levels run beside the slice's flow, so
# CI_THREADS is shared out between three jobs.
CI_THREADS ?= 5

.PHONY: ci-slice-flow

test: ci

ci: lock
	$(MAKE) -j3 --no-print-directory ci-function-shadow_slice ci-function-stress_engine ci-slice-flow

ci-function-shadow_slice ci-function-stress_engine: ci-function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$*.ci

ci-slice-flow:
	$(MAKE) --no-print-directory slice-ci slice-ci-faults slice-place THREADS=$(CI_THREADS)
	openroad -python -exit scripts/check_floorplan.py --level shadow_slice \
	  --db build/shadow_slice/07_place.odb --floorplan-db build/shadow_slice/02_floorplan.odb
	$(SIGNOFF) run signoff/shadow_slice.toml -j $(CI_THREADS) --early build/shadow_slice/07_place.odb \
	  --out build/signoff/shadow_slice.ci_early
	$(MAKE) --no-print-directory slice-views THREADS=$(CI_THREADS) SLICE_VIEW_SOURCE=build/shadow_slice/07_place.odb
	$(MAKE) --no-print-directory top-synth TOP_THREADS=$(CI_THREADS)
	$(SIGNOFF) run signoff/stress_engine.toml -j $(CI_THREADS) --early build/stress_engine/01_synth.v \
	  --out build/signoff/stress_engine.ci_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels of the base are built to GDS and judged by the sign-off
# command and by the project's own scripts, then the ECO revision of both.
# A failing step does not stop the ones after it, and the target fails at
# the end if any step failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?= --record
OWN             := build/own_checks
SLICE_RUN       := build/signoff/shadow_slice
TOP_RUN         := build/signoff/stress_engine
FLAT_CASES      := func-slow func-fast shift-slow shift-fast

.PHONY: signoff signoff-slice signoff-top own-checks scan-shift xprop level-stats ir-sum \
        $(addprefix flat-,$(FLAT_CASES))

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-slice: slice-gds slice-views
	$(SIGNOFF) run signoff/shadow_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-gds
	$(SIGNOFF) run signoff/stress_engine.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

own-checks: scan-shift xprop level-stats ir-sum $(addprefix flat-,$(FLAT_CASES))
	cat $(OWN)/*.md > $(OWN)/summary.md

scan-shift:
	python3 scripts/scan_shift.py shadow_slice --netlist build/shadow_slice/final.v \
	  --chains build/shadow_slice/scan_chains.txt
	python3 scripts/scan_shift.py stress_engine --netlist build/stress_engine/final.v \
	  --chains build/stress_engine/scan_chains.txt --slice-netlist build/shadow_slice/final.v \
	  --slice-chains build/shadow_slice/scan_chains.txt

xprop:
	scripts/xprop_sim.sh

level-stats:
	@mkdir -p $(OWN)
	openroad -python -no_splash -exit scripts/level_stats.py --slice build/shadow_slice/final.odb \
	  --top build/stress_engine/final.odb --summary $(OWN)/level_stats.md

ir-sum:
	@mkdir -p $(OWN)
	python3 scripts/ir_sum.py --slice $(SLICE_RUN) --top $(TOP_RUN) --summary $(OWN)/ir_sum.md

# Flat timing reads the netlists and parasitics of the sign-off runs.
$(addprefix flat-,$(FLAT_CASES)): flat-%:
	@mkdir -p $(OWN)
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	spef=$$([ $$corner = slow ] && echo SS || echo FF); \
	scripts/flat_timing.tcl -corner $$corner -mode $$mode -sdc constraints/stress_engine/$$mode.sdc \
	  -top_netlist $(TOP_RUN)/layout/final.v -slice_netlist $(SLICE_RUN)/layout/final.v \
	  -top_spef $(TOP_RUN)/parasitics/$$spef.spef -slice_spef $(SLICE_RUN)/parasitics/$$spef.spef \
	  -report $(OWN)/flat_$*.rpt -summary $(OWN)/flat_$*.md

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of both levels of each revision in build/handoff/REVISION/LEVEL, and
# a manifest of each revision. The target reads the built layouts and their
# sign-off runs and rebuilds nothing, so a missing input stops it. The
# slice's abstract and timing views are the ones that its top was built
# with, and the top's are written here.
HANDOFF        ?= build/handoff
HANDOFF_SCRIPT  = python3 flow/common/handoff.py
HANDOFF_LEVEL   = $(HANDOFF_SCRIPT) level --threads $(THREADS) --platform $(FLOW_HOME)/platforms/asap7
SLICE_MACRO_LIB = $(SLICE_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: handoff handoff-base handoff-eco handoff-base-slice handoff-base-top \
        handoff-eco-slice handoff-eco-top

handoff: handoff-base handoff-eco

handoff-base: handoff-base-slice handoff-base-top
	$(HANDOFF_SCRIPT) manifest --revision base $(HANDOFF)/base

handoff-eco: handoff-eco-slice handoff-eco-top
	$(HANDOFF_SCRIPT) manifest --revision eco $(HANDOFF)/eco

handoff-base-slice:
	$(HANDOFF_LEVEL) --level shadow_slice --layout $(SLICE_BUILD) --views $(SLICE_BUILD) --run $(SLICE_RUN) \
	  --sdc constraints/shadow_slice --vts "$(SLICE_VTS)" --macro-libs $(SLICE_MACRO_LIB) \
	  --out $(HANDOFF)/base/shadow_slice

handoff-base-top:
	$(HANDOFF_LEVEL) --level stress_engine --layout $(TOP_BUILD) --run $(TOP_RUN) \
	  --sdc constraints/stress_engine --vts "$(TOP_VTS)" --macro-libs $(SLICE_BUILD)/shadow_slice_{corner}.lib \
	  --out $(HANDOFF)/base/stress_engine

handoff-eco-slice:
	$(HANDOFF_LEVEL) --level shadow_slice --layout $(ECO_SLICE) --views $(ECO_SLICE) --run $(ECO_SLICE_RUN) \
	  --sdc constraints/shadow_slice --vts "$(SLICE_VTS)" --macro-libs $(SLICE_MACRO_LIB) \
	  --out $(HANDOFF)/eco/shadow_slice

handoff-eco-top:
	$(HANDOFF_LEVEL) --level stress_engine --layout $(ECO_BUILD) --run $(ECO_RUN) \
	  --sdc constraints/stress_engine_eco --vts "$(TOP_VTS)" --macro-libs $(ECO_SLICE)/shadow_slice_{corner}.lib \
	  --out $(HANDOFF)/eco/stress_engine

clean:
	rm -rf build/*
