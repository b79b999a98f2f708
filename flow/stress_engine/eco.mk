# ============================================================================
# eco.mk: ECO revision of the top from the signed-off base
# ============================================================================

ECO_BUILD      ?= build/stress_engine_eco
ECO_SLICE      ?= build/shadow_slice_eco
ECO_BASE_DB    ?= $(TOP_BUILD)/final.odb
ECO_BASE_RUN   ?= build/signoff/stress_engine
ECO_RUN        ?= build/signoff/stress_engine_eco
ECO_SLICE_RUN  ?= build/signoff/shadow_slice_eco
ECO_CHECKS     ?= build/eco_checks
ECO_FUNC_SDC    = constraints/stress_engine_eco/func.sdc
ECO_LOGS        = $(ECO_BUILD)/logs
ECO_REPORTS     = $(ECO_BUILD)/reports

# The ECO's stages read the slice's views from the ECO revision's copy.
ECO_SLICE_FILES = final.odb final.gds final.v 01_synth.v shadow_slice.lef \
                  shadow_slice_ss.lib shadow_slice_tt.lib shadow_slice_ff.lib
ECO_VIEWS = $(ECO_SLICE)/shadow_slice.lef $(ECO_SLICE)/shadow_slice_ss.lib $(ECO_SLICE)/shadow_slice_ff.lib
ECO_ENV   = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  FLOW_COMMON=flow/common SLICE_LIB_SS=$(ECO_SLICE)/shadow_slice_ss.lib \
  SLICE_LIB_FF=$(ECO_SLICE)/shadow_slice_ff.lib DONT_USE="$(TOP_DONT_USE)"
ECO_LEFS  = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(ECO_SLICE)/shadow_slice.lef
ECO_GDS   = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
            $(ECO_SLICE)/final.gds

.PHONY: eco-slice eco eco-final eco-gds signoff-eco signoff-eco-slice signoff-eco-top \
        eco-checks eco-changes eco-port-skew eco-level-stats eco-checks-test

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The base slice is copied unchanged. Its sign-off shows it equal to the
# base's database.
eco-slice:
	@mkdir -p $(ECO_SLICE)/logs
	$(TOP_STAGE) --name eco_slice $(foreach file,$(ECO_SLICE_FILES),--out $(ECO_SLICE)/$(file)) \
	  --in $(addprefix build/shadow_slice/,$(ECO_SLICE_FILES)) flow/common/stage.py \
	  --log $(ECO_SLICE)/logs/eco_slice.log --quiet \
	  -- cp $(addprefix build/shadow_slice/,$(ECO_SLICE_FILES)) $(ECO_SLICE)/

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The ECO starts from the base's final database as it was signed off, so
# the base is not rebuilt here.
eco: eco-slice
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(TOP_STAGE) --name eco_pins --out $(ECO_BUILD)/eco_pins.odb \
	  --in flow/stress_engine/eco_pins.tcl flow/stress_engine/trace_ports.tcl $(TOP_SCRIPTS) $(ECO_VIEWS) \
	       $(ECO_BASE_DB) \
	  --log $(ECO_LOGS)/eco_pins.log --quiet \
	  -- env $(ECO_ENV) IN_DB=$(ECO_BASE_DB) OUT_DB=$(ECO_BUILD)/eco_pins.odb REPORT_DIR=$(ECO_REPORTS) \
	  openroad -no_init -exit flow/stress_engine/eco_pins.tcl
	$(TOP_STAGE) --name eco --out $(ECO_BUILD)/eco.odb \
	  --in flow/stress_engine/eco.tcl flow/stress_engine/extraction.tcl flow/stress_engine/extract_spef.tcl $(TOP_SCRIPTS) $(ECO_VIEWS) $(ECO_FUNC_SDC) \
	  --after $(ECO_BUILD)/eco_pins.odb --log $(ECO_LOGS)/eco.log --quiet \
	  -- env $(ECO_ENV) THREADS=$(TOP_ROUTE_THREADS) IN_DB=$(ECO_BUILD)/eco_pins.odb OUT_DB=$(ECO_BUILD)/eco.odb \
	  SDC=$(ECO_FUNC_SDC) REPORT_DIR=$(ECO_REPORTS) \
	  openroad -no_init -exit flow/stress_engine/eco.tcl

eco-final: eco
	$(TOP_STAGE) --name final --out $(ECO_BUILD)/final.odb --out $(ECO_BUILD)/final.def --out $(ECO_BUILD)/final.v \
	  --in flow/common/final.tcl $(TOP_SCRIPTS) $(ECO_VIEWS) --after $(ECO_BUILD)/eco.odb \
	  --log $(ECO_LOGS)/final.log --quiet \
	  -- env $(ECO_ENV) IN_DB=$(ECO_BUILD)/eco.odb OUT_DB=$(ECO_BUILD)/final.odb OUT_DEF=$(ECO_BUILD)/final.def \
	  OUT_V=$(ECO_BUILD)/final.v OPEN_TCL=flow/stress_engine/open.tcl FILL_TAGS="L R SL" \
	  openroad -no_init -exit flow/common/final.tcl

eco-gds: eco-final
	$(TOP_STAGE) --name gds --out $(ECO_BUILD)/final.gds \
	  --in flow/common/gds.sh flow/common/stage.py $(ECO_BUILD)/final.def $(ECO_SLICE)/shadow_slice.lef \
	       $(ECO_SLICE)/final.gds \
	  --log $(ECO_LOGS)/gds.log --quiet \
	  -- env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 flow/common/gds.sh \
	  $(ECO_BUILD)/final.def stress_engine $(ECO_BUILD)/final.gds $(ECO_LEFS) -- $(ECO_GDS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# As for the base, a failing step does not stop the ones after it, and the
# target fails at the end if any step failed.
signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-slice || status=1; \
	$(MAKE) --no-print-directory signoff-eco-top || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status

signoff-eco-slice: eco-slice
	$(SIGNOFF) run signoff/shadow_slice_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SLICE_RUN)

signoff-eco-top: eco-gds
	$(SIGNOFF) run signoff/stress_engine_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_RUN)

# ----------------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------------
eco-checks: eco-changes eco-port-skew eco-level-stats
	cat $(addprefix $(ECO_CHECKS)/,eco_changes.md eco_port_skew.md level_stats.md) > $(ECO_CHECKS)/summary.md

eco-changes:
	@mkdir -p $(ECO_CHECKS)
	openroad -python -no_splash -exit scripts/eco_changes.py --base $(ECO_BASE_DB) \
	  --eco $(ECO_BUILD)/final.odb --summary $(ECO_CHECKS)/eco_changes.md

eco-port-skew:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_port_skew.py --base_run $(ECO_BASE_RUN) --base_db $(ECO_BASE_DB) \
	  --eco_run $(ECO_RUN) --eco_db $(ECO_BUILD)/final.odb --summary $(ECO_CHECKS)/eco_port_skew.md

eco-level-stats:
	@mkdir -p $(ECO_CHECKS)
	openroad -python -no_splash -exit scripts/level_stats.py --slice $(ECO_SLICE)/final.odb \
	  --top $(ECO_BUILD)/final.odb --summary $(ECO_CHECKS)/level_stats.md

eco-checks-test:
	tests/eco_checks_bad.sh --base_db $(ECO_BASE_DB) --eco_db $(ECO_BUILD)/final.odb \
	  --base_run $(ECO_BASE_RUN) --eco_run $(ECO_RUN) --work $(ECO_CHECKS)/bad
