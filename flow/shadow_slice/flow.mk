# ============================================================================
# flow.mk: shadow_slice targets, synthesis to detailed placement
# ============================================================================

THREADS ?= 8

SLICE_BUILD    ?= build/shadow_slice
SLICE_RTL      ?= $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
                  models/fakeregfile_128x64.sv
SLICE_FUNC_SDC  = constraints/shadow_slice/func.sdc
SLICE_SHIFT_SDC = constraints/shadow_slice/shift.sdc

SLICE_PLATFORM  = $(FLOW_HOME)/platforms/asap7
# LVT serves the age_limit paths, which start 650 ps into the cycle. RVT
# comes first, so flops, ties and taps stay RVT. SLVT is not used.
SLICE_VTS      ?= RVT LVT

SLICE_STAGE     = python3 flow/common/stage.py
SLICE_LOGS      = $(SLICE_BUILD)/logs

# ----------------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------------
# Synthesis keeps the platform's list and adds the flops that have no scan
# twin. The scan and clock gate cells are free after synthesis, so that
# repair can size them.
SLICE_STAGE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SLICE_SYNTH_DONT_USE = $(SLICE_STAGE_DONT_USE) SDF* ICG*

SLICE_ENV = env FLOW_COMMON=flow/common PLATFORM_DIR=$(SLICE_PLATFORM) \
  MACRO_LIBS=$(SLICE_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
  STD_VTS="$(SLICE_VTS)" DONT_USE="$(SLICE_STAGE_DONT_USE)" THREADS=$(THREADS)

SLICE_COMMON = flow/common/stage.py flow/common/session.tcl

# $(call slice_stage,name,script,previous,extra inputs,extra environment)
define slice_stage
	$(SLICE_ENV) $(SLICE_STAGE) --name $(1) --out $(SLICE_BUILD)/$(1).odb \
	  --in $(2) $(SLICE_COMMON) $(4) --after $(SLICE_BUILD)/$(3).odb \
	  --env STD_VTS DONT_USE MACRO_LIBS --log $(SLICE_LOGS)/$(1).log --quiet \
	  -- env IN_DB=$(SLICE_BUILD)/$(3).odb OUT_DB=$(SLICE_BUILD)/$(1).odb $(5) \
	  openroad -no_init -exit $(2)
endef

.PHONY: slice-synth slice-floorplan slice-scan slice-place-global slice-stitch \
        slice-resize slice-place slice-report slice-ci slice-ci-faults slice-picture slice-runtimes

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ORFS runs in a clean make environment, so that variables given to this
# make do not override its own. The platform sets DONT_USE_CELLS in its
# config, so the list goes on the command line.
SLICE_ORFS    = $(abspath $(SLICE_BUILD))/orfs
SLICE_RESULTS = $(SLICE_ORFS)/results/asap7/shadow_slice/base
SLICE_ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL make -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/shadow_slice/config.mk) WORK_HOME=$(SLICE_ORFS) \
  PROJECT_ROOT=$(CURDIR) SLICE_RTL="$(abspath $(SLICE_RTL))" \
  ASAP7_USE_VT="$(SLICE_VTS)" DONT_USE_CELLS="$(SLICE_SYNTH_DONT_USE)" NUM_CORES=$(THREADS)

slice-synth:
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_STAGE) --name 01_synth --out $(SLICE_BUILD)/01_synth.odb --out $(SLICE_BUILD)/01_synth.v \
	  --in flow/shadow_slice/config.mk $(SLICE_FUNC_SDC) \
	       $(SLICE_RTL) flow/common/stage.py \
	  --log $(SLICE_LOGS)/01_synth.log --quiet \
	  -- sh -c '$(SLICE_ORFS_MAKE) clean_synth synth && \
	    cp $(SLICE_RESULTS)/1_synth.odb $(SLICE_BUILD)/01_synth.odb && \
	    cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/01_synth.v && \
	    cp $(SLICE_ORFS)/reports/asap7/shadow_slice/base/synth_stat.txt $(SLICE_BUILD)/01_synth_stat.txt'

# ----------------------------------------------------------------------------
# Floorplan, scan and placement
# ----------------------------------------------------------------------------
slice-floorplan: slice-synth
	$(call slice_stage,02_floorplan,flow/shadow_slice/floorplan.tcl,01_synth)

slice-scan: slice-floorplan
	$(call slice_stage,03_scan,flow/shadow_slice/scan_swap.tcl,02_floorplan,flow/common/scan.tcl)

slice-place-global: slice-scan
	$(call slice_stage,04_place_global,flow/shadow_slice/place_global.tcl,03_scan,$(SLICE_FUNC_SDC),SDC=$(SLICE_FUNC_SDC))

slice-stitch: slice-place-global
	$(call slice_stage,05_stitch,flow/shadow_slice/scan_stitch.tcl,04_place_global,flow/common/scan.tcl,SCAN_ORDER=$(SLICE_BUILD)/scan_chains.txt)

slice-resize: slice-stitch
	$(call slice_stage,06_resize,flow/shadow_slice/resize.tcl,05_stitch,$(SLICE_FUNC_SDC),SDC=$(SLICE_FUNC_SDC))

slice-place: slice-resize
	$(call slice_stage,07_place,flow/shadow_slice/place_detail.tcl,06_resize)

# Reports of the placed database: both modes, and the static drop at SS
# (0.63 V) with each register file at 0.6 mW.
slice-report: slice-place
	$(SLICE_ENV) IN_DB=$(SLICE_BUILD)/07_place.odb SDC=$(SLICE_FUNC_SDC) REPORT=$(SLICE_BUILD)/07_place.func.rpt \
	  openroad -no_init -exit flow/common/report.tcl > $(SLICE_LOGS)/07_place.func.rpt.log
	$(SLICE_ENV) IN_DB=$(SLICE_BUILD)/07_place.odb SDC=$(SLICE_SHIFT_SDC) REPORT=$(SLICE_BUILD)/07_place.shift.rpt \
	  openroad -no_init -exit flow/common/report.tcl > $(SLICE_LOGS)/07_place.shift.rpt.log
	$(SLICE_ENV) IN_DB=$(SLICE_BUILD)/07_place.odb SDC=$(SLICE_FUNC_SDC) REPORT=$(SLICE_BUILD)/07_place.ir.rpt \
	  SUPPLY=0.63 MACRO_POWER="fakeregfile_128x64 0.6e-3" \
	  openroad -no_init -exit flow/common/ir_drop.tcl > $(SLICE_LOGS)/07_place.ir.rpt.log
	cat $(SLICE_BUILD)/07_place.func.rpt $(SLICE_BUILD)/07_place.shift.rpt $(SLICE_BUILD)/07_place.ir.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI stops after stitching, which follows global placement directly. Each
# mode is read in a session of its own.
slice-ci: slice-stitch
	$(SLICE_ENV) IN_DB=$(SLICE_BUILD)/05_stitch.odb SDC=$(SLICE_FUNC_SDC) \
	  openroad -no_init -exit flow/common/check.tcl
	$(SLICE_ENV) IN_DB=$(SLICE_BUILD)/05_stitch.odb SDC=$(SLICE_SHIFT_SDC) \
	  openroad -no_init -exit flow/common/check.tcl

# Every check must catch a fault planted in a copy of the CI database.
slice-ci-faults: slice-stitch
	$(SLICE_ENV) flow/common/check_faults.sh $(SLICE_BUILD)/05_stitch.odb $(SLICE_FUNC_SDC) $(SLICE_BUILD)/faults

# ----------------------------------------------------------------------------
# Picture and runtimes
# ----------------------------------------------------------------------------
slice-picture: slice-place
	env IN_DB=$(SLICE_BUILD)/07_place.odb PICTURE=$(abspath $(SLICE_BUILD))/shadow_slice_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/picture.tcl

.PHONY: slice-picture-routed
slice-picture-routed: slice-final
	env IN_DB=$(SLICE_BUILD)/final.odb PICTURE=$(abspath $(SLICE_BUILD))/shadow_slice_routed.png WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/picture.tcl

slice-runtimes:
	$(SLICE_STAGE) --summary $(SLICE_BUILD)

# ----------------------------------------------------------------------------
# Clock trees, routing and final database
# ----------------------------------------------------------------------------
SLICE_REPORTS = $(SLICE_BUILD)/reports
SLICE_LEFS    = $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef
SLICE_GDS     = $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

.PHONY: slice-cts slice-route slice-final slice-gds
slice-cts: slice-place
	@mkdir -p $(SLICE_REPORTS)
	$(call slice_stage,08_cts,flow/shadow_slice/cts.tcl,07_place,$(SLICE_FUNC_SDC),SDC=$(SLICE_FUNC_SDC))

slice-route: slice-cts
	$(call slice_stage,09_route_global,flow/shadow_slice/route_global.tcl,08_cts,$(SLICE_FUNC_SDC),SDC=$(SLICE_FUNC_SDC) REPORT_DIR=$(SLICE_REPORTS))
	$(call slice_stage,10_route,flow/shadow_slice/route_detail.tcl,09_route_global,,REPORT_DIR=$(SLICE_REPORTS))

slice-final: slice-route
	$(SLICE_ENV) $(SLICE_STAGE) --name final --out $(SLICE_BUILD)/final.odb --out $(SLICE_BUILD)/final.def \
	  --out $(SLICE_BUILD)/final.v --in flow/common/final.tcl $(SLICE_COMMON) --after $(SLICE_BUILD)/10_route.odb \
	  --env STD_VTS MACRO_LIBS --log $(SLICE_LOGS)/final.log --quiet \
	  -- env IN_DB=$(SLICE_BUILD)/10_route.odb OUT_DB=$(SLICE_BUILD)/final.odb OUT_DEF=$(SLICE_BUILD)/final.def \
	  OUT_V=$(SLICE_BUILD)/final.v OPEN_TCL=flow/common/session.tcl FILL_TAGS="R L" openroad -no_init -exit flow/common/final.tcl

slice-gds: slice-final
	$(SLICE_ENV) $(SLICE_STAGE) --name gds --out $(SLICE_BUILD)/final.gds \
	  --in flow/common/gds.sh flow/common/stage.py $(SLICE_BUILD)/final.def --log $(SLICE_LOGS)/gds.log --quiet \
	  -- env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(SLICE_PLATFORM) flow/common/gds.sh $(SLICE_BUILD)/final.def shadow_slice $(SLICE_BUILD)/final.gds \
	  $(SLICE_LEFS) -- $(SLICE_GDS)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Abstract and timing models of the routed slice, each corner in a session
# of its own, from the functional SDC without its input driver.
SLICE_VIEW_SOURCE ?= $(SLICE_BUILD)/final.odb

.PHONY: slice-views
slice-views: $(if $(findstring 07_place,$(SLICE_VIEW_SOURCE)),slice-place,slice-final)
	$(SLICE_ENV) $(SLICE_STAGE) --name views_ss --out $(SLICE_BUILD)/shadow_slice_ss.lib --out $(SLICE_BUILD)/shadow_slice_ss.clock --out $(SLICE_BUILD)/shadow_slice.lef \
	  --in flow/shadow_slice/views.tcl $(SLICE_COMMON) $(SLICE_FUNC_SDC) --after $(SLICE_VIEW_SOURCE) \
	  --env STD_VTS MACRO_LIBS --log $(SLICE_LOGS)/views_ss.log --quiet \
	  -- env IN_DB=$(SLICE_VIEW_SOURCE) SDC=$(SLICE_FUNC_SDC) CORNER=SS LIB_OUT=$(SLICE_BUILD)/shadow_slice_ss.lib CLOCK_OUT=$(SLICE_BUILD)/shadow_slice_ss.clock \
	  LEF_OUT=$(SLICE_BUILD)/shadow_slice.lef openroad -no_init -exit flow/shadow_slice/views.tcl
	$(SLICE_ENV) $(SLICE_STAGE) --name views_ff --out $(SLICE_BUILD)/shadow_slice_ff.lib --out $(SLICE_BUILD)/shadow_slice_ff.clock \
	  --in flow/shadow_slice/views.tcl $(SLICE_COMMON) $(SLICE_FUNC_SDC) --after $(SLICE_VIEW_SOURCE) \
	  --env STD_VTS MACRO_LIBS --log $(SLICE_LOGS)/views_ff.log --quiet \
	  -- env IN_DB=$(SLICE_VIEW_SOURCE) SDC=$(SLICE_FUNC_SDC) CORNER=FF LIB_OUT=$(SLICE_BUILD)/shadow_slice_ff.lib CLOCK_OUT=$(SLICE_BUILD)/shadow_slice_ff.clock \
	  openroad -no_init -exit flow/shadow_slice/views.tcl
	$(SLICE_ENV) $(SLICE_STAGE) --name views_tt --out $(SLICE_BUILD)/shadow_slice_tt.lib --out $(SLICE_BUILD)/shadow_slice_tt.clock \
	  --in flow/shadow_slice/views.tcl $(SLICE_COMMON) $(SLICE_FUNC_SDC) --after $(SLICE_VIEW_SOURCE) \
	  --env STD_VTS MACRO_LIBS --log $(SLICE_LOGS)/views_tt.log --quiet \
	  -- env IN_DB=$(SLICE_VIEW_SOURCE) SDC=$(SLICE_FUNC_SDC) CORNER=TT LIB_OUT=$(SLICE_BUILD)/shadow_slice_tt.lib CLOCK_OUT=$(SLICE_BUILD)/shadow_slice_tt.clock \
	  openroad -no_init -exit flow/shadow_slice/views.tcl
