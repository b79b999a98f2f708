# ============================================================================
# flow.mk: stress_engine targets, synthesis to detailed placement
# ============================================================================

TOP_THREADS   ?= 8
# Detailed routing has the machine to itself at the end of the flow.
TOP_ROUTE_THREADS ?= 14
TOP_BUILD     ?= build/stress_engine
TOP_RTL       ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_FUNC_SDC   = constraints/stress_engine/func.sdc
TOP_SHIFT_SDC  = constraints/stress_engine/shift.sdc

# The slice comes in as the abstract and timing views of its own flow.
TOP_SLICE_LEF    ?= build/shadow_slice/shadow_slice.lef
TOP_SLICE_LIB_SS ?= build/shadow_slice/shadow_slice_ss.lib
TOP_SLICE_LIB_FF ?= build/shadow_slice/shadow_slice_ff.lib
TOP_SLICE_CLOCK_SS ?= build/shadow_slice/shadow_slice_ss.clock
TOP_SLICE_CLOCK_FF ?= build/shadow_slice/shadow_slice_ff.clock

# The first Vt named gives the flops and the clock buffers. SLVT is allowed
# for the long band paths and stays near 10% of the cells, under the 25% cap.
TOP_VTS        = LVT RVT SLVT
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TOP_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

TOP_STAGE      = python3 flow/common/stage.py
TOP_LOGS       = $(TOP_BUILD)/logs
TOP_SCRIPTS    = flow/stress_engine/open.tcl flow/stress_engine/settings.tcl flow/common/stage.py
TOP_VIEWS      = $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)

TOP_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  FLOW_COMMON=flow/common SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) \
  DONT_USE="$(TOP_DONT_USE)"

# $(call top_stage,name,script,previous,extra inputs,extra environment)
define top_stage
	$(TOP_STAGE) --name $(1) --out $(TOP_BUILD)/$(1).odb \
	  --in flow/stress_engine/$(2) $(TOP_SCRIPTS) $(TOP_VIEWS) $(4) \
	  --after $(TOP_BUILD)/$(3).odb --log $(TOP_LOGS)/$(1).log --quiet \
	  -- env $(TOP_ENV) IN_DB=$(TOP_BUILD)/$(3).odb OUT_DB=$(TOP_BUILD)/$(1).odb $(5) \
	  openroad -no_init -exit flow/stress_engine/$(2)
endef

.PHONY: top-synth top-floorplan top-place top-report top-picture top-check top-check-test \
        top-runtimes

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ORFS runs in a clean make environment. The platform sets DONT_USE_CELLS in
# its own config, so the list goes on the command line.
TOP_ORFS      = $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS   = $(TOP_ORFS)/results/asap7/stress_engine/base
TOP_ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL make -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/stress_engine/config.mk) WORK_HOME=$(TOP_ORFS) \
  PROJECT_ROOT=$(CURDIR) TOP_RTL="$(abspath $(TOP_RTL))" \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB_SS)) \
  ASAP7_USE_VT="$(TOP_VTS)" DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" NUM_CORES=$(TOP_THREADS)

top-synth:
	@mkdir -p $(TOP_LOGS)
	$(TOP_STAGE) --name 01_synth --out $(TOP_BUILD)/01_synth.odb --out $(TOP_BUILD)/01_synth.v \
	  --in flow/stress_engine/config.mk $(TOP_FUNC_SDC) $(TOP_RTL) $(TOP_SLICE_LEF) \
	       $(TOP_SLICE_LIB_SS) flow/common/stage.py \
	  --log $(TOP_LOGS)/01_synth.log --quiet \
	  -- sh -c '$(TOP_ORFS_MAKE) clean_synth synth && \
	    cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/01_synth.odb && \
	    cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/01_synth.v && \
	    cp $(TOP_ORFS)/reports/asap7/stress_engine/base/synth_stat.txt $(TOP_BUILD)/01_synth_stat.txt'

# ----------------------------------------------------------------------------
# Floorplan, pins, taps and power grid
# ----------------------------------------------------------------------------
top-floorplan: top-synth
	$(call top_stage,02_floorplan,floorplan.tcl,01_synth)
	$(call top_stage,03_pins,pins.tcl,02_floorplan)
	$(call top_stage,04_tapcell,tapcell.tcl,03_pins)
	$(call top_stage,05_pdn,pdn.tcl,04_tapcell)

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------
top-place: top-floorplan
	$(call top_stage,06_scan,scan_swap.tcl,05_pdn,flow/common/scan.tcl)
	$(call top_stage,07_place_global,place_global.tcl,06_scan,flow/stress_engine/trace_ports.tcl $(TOP_FUNC_SDC),SDC=$(TOP_FUNC_SDC))
	$(call top_stage,08_stitch,stitch.tcl,07_place_global,flow/common/scan.tcl,SCAN_ORDER=$(TOP_BUILD)/scan_chains.txt)
	$(call top_stage,09_resize,resize.tcl,08_stitch,flow/stress_engine/trace_ports.tcl flow/stress_engine/scan_enable.tcl flow/stress_engine/eco_budgets.tcl $(TOP_FUNC_SDC),SDC=$(TOP_FUNC_SDC))
	$(call top_stage,10_place,place_detail.tcl,09_resize,$(TOP_FUNC_SDC),SDC=$(TOP_FUNC_SDC))

# ----------------------------------------------------------------------------
# Clock trees, routing and final database
# ----------------------------------------------------------------------------
TOP_REPORTS  = $(TOP_BUILD)/reports
TOP_SLICE_GDS ?= build/shadow_slice/final.gds
TOP_LEFS     = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(TOP_SLICE_LEF)
TOP_GDS      = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
               $(TOP_SLICE_GDS)

.PHONY: top-cts top-route-global top-route top-final top-gds
top-cts: top-place
	@mkdir -p $(TOP_REPORTS)
	$(call top_stage,11_cts,cts.tcl,10_place,flow/stress_engine/trace_ports.tcl flow/stress_engine/eco_budgets.tcl flow/stress_engine/route_layers.tcl flow/stress_engine/estimate_rc.tcl $(TOP_FUNC_SDC) $(TOP_SLICE_CLOCK_SS) $(TOP_SLICE_CLOCK_FF),SDC=$(TOP_FUNC_SDC) SLICE_CLOCK_SS=$(TOP_SLICE_CLOCK_SS) SLICE_CLOCK_FF=$(TOP_SLICE_CLOCK_FF))

top-route-global: top-cts
	$(call top_stage,12_route_global,route_global.tcl,11_cts,flow/stress_engine/eco_budgets.tcl flow/stress_engine/trace_ports.tcl flow/stress_engine/trace_hold.tcl flow/stress_engine/estimate_rc.tcl flow/stress_engine/legalize.tcl flow/stress_engine/route_layers.tcl $(TOP_FUNC_SDC),SDC=$(TOP_FUNC_SDC) REPORT_DIR=$(TOP_REPORTS))

top-route: top-route-global
	$(call top_stage,13_route,route_detail.tcl,12_route_global,,REPORT_DIR=$(TOP_REPORTS) THREADS=$(TOP_ROUTE_THREADS))
	$(call top_stage,14_route_eco,route_eco.tcl,13_route,flow/stress_engine/eco_budgets.tcl flow/stress_engine/trace_ports.tcl flow/stress_engine/trace_hold.tcl flow/stress_engine/estimate_rc.tcl flow/stress_engine/extraction.tcl flow/stress_engine/extract_spef.tcl flow/stress_engine/legalize.tcl $(TOP_FUNC_SDC),SDC=$(TOP_FUNC_SDC) REPORT_DIR=$(TOP_REPORTS) THREADS=$(TOP_ROUTE_THREADS))

top-final: top-route
	$(TOP_STAGE) --name final --out $(TOP_BUILD)/final.odb --out $(TOP_BUILD)/final.def --out $(TOP_BUILD)/final.v \
	  --in flow/common/final.tcl $(TOP_SCRIPTS) $(TOP_VIEWS) --after $(TOP_BUILD)/14_route_eco.odb \
	  --log $(TOP_LOGS)/final.log --quiet \
	  -- env $(TOP_ENV) IN_DB=$(TOP_BUILD)/14_route_eco.odb OUT_DB=$(TOP_BUILD)/final.odb OUT_DEF=$(TOP_BUILD)/final.def \
	  OUT_V=$(TOP_BUILD)/final.v OPEN_TCL=flow/stress_engine/open.tcl FILL_TAGS="L R SL" \
	  openroad -no_init -exit flow/common/final.tcl

top-gds: top-final
	$(TOP_STAGE) --name gds --out $(TOP_BUILD)/final.gds \
	  --in flow/common/gds.sh flow/common/stage.py $(TOP_BUILD)/final.def $(TOP_SLICE_LEF) $(TOP_SLICE_GDS) \
	  --log $(TOP_LOGS)/gds.log --quiet \
	  -- env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 flow/common/gds.sh \
	  $(TOP_BUILD)/final.def stress_engine $(TOP_BUILD)/final.gds $(TOP_LEFS) -- $(TOP_GDS)

# ----------------------------------------------------------------------------
# Reports, picture and floorplan check
# ----------------------------------------------------------------------------
top-report: top-place
	env $(TOP_ENV) IN_DB=$(TOP_BUILD)/10_place.odb SDC=$(TOP_FUNC_SDC) REPORT=$(TOP_BUILD)/10_place.func.rpt \
	  openroad -no_init -exit flow/stress_engine/report.tcl > $(TOP_LOGS)/10_place.func.rpt.log
	env $(TOP_ENV) IN_DB=$(TOP_BUILD)/10_place.odb SDC=$(TOP_SHIFT_SDC) REPORT=$(TOP_BUILD)/10_place.shift.rpt \
	  openroad -no_init -exit flow/stress_engine/report.tcl > $(TOP_LOGS)/10_place.shift.rpt.log
	cat $(TOP_BUILD)/10_place.func.rpt $(TOP_BUILD)/10_place.shift.rpt

top-picture: top-place
	env IN_DB=$(TOP_BUILD)/10_place.odb PICTURE=$(abspath $(TOP_BUILD))/stress_engine_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/stress_engine/picture.tcl

.PHONY: top-picture-routed
top-picture-routed: top-final
	env IN_DB=$(TOP_BUILD)/final.odb PICTURE=$(abspath $(TOP_BUILD))/stress_engine_routed.png WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/stress_engine/picture.tcl

top-check: top-place
	openroad -python -exit scripts/check_floorplan.py --level stress_engine \
	  --db $(TOP_BUILD)/10_place.odb

top-check-test: top-place
	tests/floorplan_check_bad.sh $(TOP_BUILD)/10_place.odb $(TOP_BUILD)/floorplan_check_bad

top-runtimes:
	$(TOP_STAGE) --summary $(TOP_BUILD)
