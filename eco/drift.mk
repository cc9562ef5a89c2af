# Drift revision: the metal revision's sources with eco/drift.patch applied, synthesized as the base
# is, and its standard cells placed, clocked and routed again on the base's routed floorplan. Outline,
# pins, macros and the power grid come from the base's database; the later stages are the base's own
# scripts and settings.

DRIFT_PATCH ?= eco/drift.patch
DRIFT_REVISION := $(BUILD)/drift_revision
DRIFT_SOURCE := $(DRIFT_REVISION)/src
DRIFT_SYNTH := $(DRIFT_REVISION)/synth
DRIFT_FLOW := $(DRIFT_REVISION)/flow
DRIFT_NETLIST := $(DRIFT_SYNTH)/ppmrx.v
DRIFT_STAMPS := $(DRIFT_FLOW)/stamps
DRIFT_LOGS := $(DRIFT_FLOW)/logs
# read when each recipe runs, after the patch has been applied
DRIFT_RTL = $(sort $(shell ls $(DRIFT_SOURCE)/rtl/*.v 2>/dev/null))

# the base revision's routed database and the stage that makes it
BASE_FLOW := $(BUILD_DIR)
DRIFT_BASE_DB ?= $(BASE_FLOW)/final.odb
DRIFT_BASE_STAGE ?= $(STAMPS)/final

# Every drift stage runs the base's command in the drift revision's folders. The stamps and logs
# are private, so that the base stage that a drift stage waits for keeps its own. Make exports
# no private pattern value, so the folders reach the scripts on each command line.
$(DRIFT_STAMPS)/%: private STAMPS := $(DRIFT_STAMPS)
$(DRIFT_STAMPS)/%: private LOGS := $(DRIFT_LOGS)
DRIFT_SETTINGS := eco/drift_settings.tcl
drift_env = BUILD_DIR=$(DRIFT_FLOW) NETLIST=$(DRIFT_NETLIST) FLOW_SETTINGS=$(DRIFT_SETTINGS)

.PHONY: drift-source drift-synth drift-restart drift-place drift-cts drift-route drift-final
.PHONY: drift-gds drift-views compare-databases test-compare drift-check-floorplan

drift-source: $(DRIFT_STAMPS)/source
drift-synth: $(DRIFT_STAMPS)/synth
drift-restart: $(DRIFT_STAMPS)/grid
drift-place: $(DRIFT_STAMPS)/detailed_place
drift-cts: $(DRIFT_STAMPS)/cts
drift-route: $(DRIFT_STAMPS)/eco
drift-final: $(DRIFT_STAMPS)/final
drift-gds: $(DRIFT_STAMPS)/gds
drift-views: $(DRIFT_STAMPS)/views

# Sources: a copy of rtl/, tb/ and model/ with the metal revision's patch applied, then the drift
# patch, so that HOLD_CORRECTION has one source in both revisions. An empty DRIFT_PATCH leaves the
# metal revision's sources.
drift_apply = rm -rf $(DRIFT_SOURCE) && mkdir -p $(DRIFT_SOURCE) && cp -a rtl tb model $(DRIFT_SOURCE)/ \
  && patch -p1 --batch --forward --no-backup-if-mismatch -d $(DRIFT_SOURCE) < $(METAL_PATCH) \
  $(if $(DRIFT_PATCH),&& patch -p1 --batch --forward --remove-empty-files --no-backup-if-mismatch -d $(DRIFT_SOURCE) < $(DRIFT_PATCH),&& echo "drift source: no patch given; metal revision's sources copied")
$(DRIFT_STAMPS)/source: FORCE
	@if [ ! -f "$(METAL_PATCH)" ]; then echo "drift source: $(METAL_PATCH) is missing"; exit 1; fi
	@if [ -n "$(DRIFT_PATCH)" ] && [ ! -f "$(DRIFT_PATCH)" ]; then echo "drift source: $(DRIFT_PATCH) is missing"; exit 1; fi
	$(call stage,source,$(RTL) $(wildcard tb/*) $(wildcard model/*.py) $(METAL_PATCH) $(DRIFT_PATCH),$(drift_apply),$(DRIFT_SOURCE)/rtl/ppmrx.v)

$(DRIFT_STAMPS)/synth: $(DRIFT_STAMPS)/source FORCE
	@mkdir -p $(DRIFT_SYNTH)
	$(call stage,synth,$(DRIFT_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT),$(call synthesize,$(DRIFT_NETLIST),$(DRIFT_SYNTH)/stages,$(FUNC_SDC),$(DRIFT_RTL)),$(DRIFT_NETLIST))
	@grep -E '^synthesis:' $(LOGS)/synth.log

# floorplan and grid from the base; the scan swap runs between them, as in the base
$(DRIFT_STAMPS)/restart: $(DRIFT_STAMPS)/synth $(DRIFT_BASE_STAGE) FORCE
	$(call stage,restart,$(DRIFT_NETLIST) $(DRIFT_BASE_DB) flow/eco_restart.tcl flow/supplies.tcl $(FUNC_SDC) $(FLOW_COMMON) $(DRIFT_SETTINGS),ECO_BASE_DB=$(DRIFT_BASE_DB) $(drift_env) $(call place_and_route,flow/eco_restart.tcl,power_grid),$(DRIFT_FLOW)/1_floorplan.odb)

$(DRIFT_STAMPS)/scan_swap: $(DRIFT_STAMPS)/restart FORCE
	$(call stage,scan_swap,$(DRIFT_FLOW)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route,flow/scan_swap.tcl,),$(DRIFT_FLOW)/2_scan_swap.odb)

$(DRIFT_STAMPS)/grid: $(DRIFT_STAMPS)/scan_swap FORCE
	$(call stage,grid,$(DRIFT_FLOW)/2_scan_swap.odb flow/eco_grid.tcl flow/supplies.tcl $(FLOW_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route,flow/eco_grid.tcl,power_grid),$(DRIFT_FLOW)/3_pdn.odb)

# placement
# The base's global placement, then a legal site for each time-tagger port register near its pin
# (flow/eco_port_registers.tcl), which the drift revision's six extra registers need.
$(DRIFT_STAMPS)/global_place: $(DRIFT_STAMPS)/grid FORCE
	$(call stage,global_place,$(DRIFT_FLOW)/3_pdn.odb flow/global_place.tcl flow/unit_cells.py flow/area_classes.py flow/eco_port_registers.tcl $(FUNC_SDC) $(FLOW_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route,flow/global_place.tcl,clocked) && $(drift_env) $(call place_and_route,flow/eco_port_registers.tcl,),$(DRIFT_FLOW)/4_global_place.odb)

$(DRIFT_STAMPS)/scan_stitch: $(DRIFT_STAMPS)/global_place FORCE
	$(call stage,scan_stitch,$(DRIFT_FLOW)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route,flow/scan_stitch.tcl,),$(DRIFT_FLOW)/5_scan_stitch.odb)

$(DRIFT_STAMPS)/detailed_place: $(DRIFT_STAMPS)/scan_stitch FORCE
	$(call stage,detailed_place,$(DRIFT_FLOW)/5_scan_stitch.odb flow/detailed_place.tcl flow/spare_cells.tcl flow/share_ties.tcl flow/supplies.tcl $(FUNC_SDC) $(FLOW_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route,flow/detailed_place.tcl,placement power_grid clocked),$(DRIFT_FLOW)/6_detailed_place.odb)

# clock tree and routing
$(DRIFT_STAMPS)/cts: $(DRIFT_STAMPS)/detailed_place FORCE
	$(call stage,cts,$(DRIFT_FLOW)/6_detailed_place.odb flow/cts.tcl $(ROUTE_COMMON) $(DRIFT_SETTINGS),$(drift_env) TREE_OPTIONS='$(TREE_OPTIONS)' $(call place_and_route_allowing,flow/cts.tcl,placement power_grid clocked,$(TREE_MESSAGES)),$(DRIFT_FLOW)/7_cts.odb)

$(DRIFT_STAMPS)/repair_timing: $(DRIFT_STAMPS)/cts FORCE
	$(call stage,repair_timing,$(DRIFT_FLOW)/7_cts.odb flow/repair_timing.tcl $(ROUTE_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route_allowing,flow/repair_timing.tcl,placement power_grid clocked,$(CORNER_MESSAGES)),$(DRIFT_FLOW)/8_repair_timing.odb)

$(DRIFT_STAMPS)/global_route: $(DRIFT_STAMPS)/repair_timing FORCE
	$(call stage,global_route,$(DRIFT_FLOW)/8_repair_timing.odb flow/global_route.tcl $(ROUTE_COMMON) $(DRIFT_SETTINGS),$(drift_env) ROUTE_REPAIR_OPTIONS='$(DRIFT_ROUTE_REPAIR)' $(call place_and_route_allowing,flow/global_route.tcl,placement power_grid clocked,$(CORNER_MESSAGES)),$(DRIFT_FLOW)/9_global_route.odb)

$(DRIFT_STAMPS)/detailed_route: $(DRIFT_STAMPS)/global_route FORCE
	$(call stage,detailed_route,$(DRIFT_FLOW)/9_global_route.odb flow/detailed_route.tcl $(ROUTE_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route_allowing,flow/detailed_route.tcl,placement power_grid clocked routed,$(ROUTE_MESSAGES)),$(DRIFT_FLOW)/10_detailed_route.odb)

$(DRIFT_STAMPS)/fill: $(DRIFT_STAMPS)/detailed_route FORCE
	$(call stage,fill,$(DRIFT_FLOW)/10_detailed_route.odb flow/fill.tcl $(ROUTE_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route_allowing,flow/fill.tcl,placement power_grid routed,$(ROUTE_MESSAGES)),$(DRIFT_FLOW)/11_fill.odb)

$(DRIFT_STAMPS)/eco: $(DRIFT_STAMPS)/fill FORCE
	$(call stage,eco,$(DRIFT_FLOW)/11_fill.odb flow/eco.tcl $(ROUTE_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route_allowing,flow/eco.tcl,placement power_grid clocked routed route_violations antennas,$(ROUTE_MESSAGES)),$(DRIFT_FLOW)/12_eco.odb)

$(DRIFT_STAMPS)/final: $(DRIFT_STAMPS)/eco FORCE
	$(call stage,final,$(DRIFT_FLOW)/12_eco.odb flow/final.tcl $(ROUTE_COMMON) $(DRIFT_SETTINGS),$(drift_env) $(call place_and_route_allowing,flow/final.tcl,placement power_grid clocked routed route_violations antennas limits,$(ROUTE_MESSAGES)),$(DRIFT_FLOW)/final.def)

# layout stream and hand-off views
$(DRIFT_STAMPS)/gds: $(DRIFT_STAMPS)/final FORCE
	$(call stage,gds,$(DRIFT_FLOW)/final.def flow/gds.py,CELL_GDS='$(CELL_GDS)' $(PYTHON_EXE) flow/gds.py $(DRIFT_FLOW)/final.def $(DRIFT_FLOW)/final.gds,$(DRIFT_FLOW)/final.gds)

DRIFT_VIEWS := $(DRIFT_FLOW)/views
DRIFT_VIEW_SDC := $(DRIFT_VIEWS)/ppmrx.sdc
$(DRIFT_STAMPS)/views: $(DRIFT_STAMPS)/final FORCE
	@mkdir -p $(DRIFT_VIEWS)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $(DRIFT_VIEW_SDC)
	$(call stage,views,$(DRIFT_FLOW)/final.odb $(DRIFT_FLOW)/final_slow.spef flow/views.tcl $(DRIFT_VIEW_SDC) $(FLOW_COMMON) $(DRIFT_SETTINGS),for corner in slow typ fast; do $(drift_env) VIEW_CORNER=$$corner VIEW_SDC=$(DRIFT_VIEW_SDC) $(call place_and_route_allowing,flow/views.tcl,,$(VIEW_MESSAGES)) || exit 1; done,$(DRIFT_VIEWS)/ppmrx_fast.lib)
	@ls $(DRIFT_VIEWS)

# Outline, core and rows, tracks, pins, macros and the grid's special wiring of the two routed
# revisions, which must be equal.
COMPARE_BASE ?= $(BASE_FLOW)/final.def
COMPARE_OTHER ?= $(DRIFT_FLOW)/final.def
compare_databases = COMPARE_BASE=$(1) COMPARE_OTHER=$(2) COMPARE_MUTATION=$(3) COMPARE_REPORT=$(4) \
  $(call place_and_route,flow/compare_databases.tcl,)
compare-databases: $(DRIFT_STAMPS)/final $(DRIFT_BASE_STAGE)
	@mkdir -p $(DRIFT_LOGS)
	@$(call compare_databases,$(COMPARE_BASE),$(COMPARE_OTHER),,$(DRIFT_FLOW)/reports/compare_databases.rpt) \
	  > $(DRIFT_LOGS)/compare_databases.log 2>&1 || { grep -E '^(FAIL|compare|Error)' $(DRIFT_LOGS)/compare_databases.log; exit 1; }
	@cat $(DRIFT_FLOW)/reports/compare_databases.rpt

# The comparison of the base with itself passes, and with a copy changed in memory it fails.
compared_copy = $(call compare_databases,$(BASE_FLOW)/final.def,$(BASE_FLOW)/final.def,$(if $(1),$(CASES)/$(1).tcl),$(BASE_FLOW)/cases/compare_$(or $(1),unchanged).rpt)
test-compare: $(DRIFT_BASE_STAGE)
	@mkdir -p $(BASE_FLOW)/cases $(LOGS)
	@$(call compared_copy,) > $(LOGS)/case_compare_unchanged.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(LOGS)/case_compare_unchanged.log; echo "compare_unchanged: the base differs from itself"; exit 1; }
	@echo "compare_unchanged: $$(tail -n 1 $(BASE_FLOW)/cases/compare_unchanged.rpt)"
	$(call expect_failure,moved_pin_copy,$(call compared_copy,moved_pin_copy),^FAIL  pins tt_valid)
	$(call expect_failure,shifted_strap,$(call compared_copy,shifted_strap),^FAIL  special VDD TopMetal1)

# floorplan and scan targets on the drift revision's placed database, against its own utilization
drift-check-floorplan: $(DRIFT_STAMPS)/detailed_place
	@mkdir -p $(DRIFT_LOGS)
	@FLOW_SETTINGS=$(DRIFT_SETTINGS) CHECK_DB=$(DRIFT_FLOW)/6_detailed_place.odb CHECK_LEGALIZED=1 CHECK_REPORT=$(DRIFT_FLOW)/check_floorplan.rpt \
	  $(call place_and_route,flow/check_floorplan.tcl,) > $(DRIFT_LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(DRIFT_LOGS)/check_floorplan.log; exit 1; }
	@cat $(DRIFT_FLOW)/check_floorplan.rpt

# the project's own scripts on the drift revision's routed design
.PHONY: drift-clock-report drift-gate-scan drift-gate-reset drift-capture-masks drift-capture-masks-update drift-scripts
drift-clock-report: $(DRIFT_STAMPS)/final
	@mkdir -p $(DRIFT_FLOW)/reports
	@$(call clock_report,$(DRIFT_FLOW)/final.odb,$(DRIFT_FLOW)/final_%s.spef,$(DRIFT_FLOW)/reports/clock_final.rpt,) > $(DRIFT_LOGS)/clock_report_final.log 2>&1 \
	  || { grep -E '^(FAIL|Error)|clock report' $(DRIFT_LOGS)/clock_report_final.log; exit 1; }
	@cat $(DRIFT_FLOW)/reports/clock_final.rpt

.PHONY: drift-picture
drift-picture: $(DRIFT_STAMPS)/final
	@$(PYTHON_EXE) flow/layout_image.py units $(DRIFT_FLOW)/final.def doc/ppmrx_drift_layout.png 450 > $(DRIFT_LOGS)/picture.log 2>&1 || { tail -n 10 $(DRIFT_LOGS)/picture.log; exit 1; }
	@tail -n 3 $(DRIFT_LOGS)/picture.log

# global-route congestion of the drift revision: the gcell edges over the adjusted capacity on its
# placement, by unit
.PHONY: drift-congestion-picture
drift-congestion-picture: $(DRIFT_STAMPS)/global_route
	@$(PYTHON_EXE) flow/layout_image.py congestion $(DRIFT_FLOW)/9_global_route.def doc/ppmrx_drift_congestion.png 600 \
	  $(DRIFT_FLOW)/reports/congestion.rpt > $(DRIFT_LOGS)/congestion_picture.log 2>&1 || { tail -n 10 $(DRIFT_LOGS)/congestion_picture.log; exit 1; }
	@tail -n 2 $(DRIFT_LOGS)/congestion_picture.log

# where the estimator's front end and back end, the branch metric and ingest lie, by channel of
# the floorplan, in both routed revisions (a report, not a check)
UNIT_PARTS := 'estimator front=^u_estimator\.(counts|weights|beat_|symbol_|count_sum|count_read)' \
  'estimator back=^u_estimator\.' 'branch metric=^u_branch_metric\.' 'ingest=^u_ingest\.'
.PHONY: drift-unit-places
drift-unit-places: $(STAMPS)/final $(DRIFT_STAMPS)/final
	@python3 flow/unit_places.py $(BUILD_DIR)/final.def $(UNIT_PARTS)
	@python3 flow/unit_places.py $(DRIFT_FLOW)/final.def $(UNIT_PARTS)

# the flow's final timer against sign-off's timing on the same layout (a report, not a check)
DRIFT_SIGNOFF_TIMING ?= $(DRIFT_REVISION)/signoff-timing
.PHONY: drift-correlation
drift-correlation: $(DRIFT_STAMPS)/final
	@signoff run signoff/ppmrx_drift.toml --only timing --out $(DRIFT_SIGNOFF_TIMING) > $(DRIFT_LOGS)/signoff_timing.log 2>&1 \
	  || { tail -n 20 $(DRIFT_LOGS)/signoff_timing.log; exit 1; }
	@python3 flow/correlation.py $(DRIFT_FLOW)/reports/final_setup_slow.rpt $(DRIFT_FLOW)/reports/final_hold_fast.rpt \
	  $(DRIFT_SIGNOFF_TIMING)/timing/func runs/17_correlation.rst

# the clock-to-output delays of both revisions' timing views, one line a view (a report, not a check)
.PHONY: view-delays
view-delays: $(STAMPS)/views $(DRIFT_STAMPS)/views
	@python3 flow/view_delays.py $(foreach c,slow typ fast,$(VIEWS)/ppmrx_$(c).lib) \
	  $(foreach c,slow typ fast,$(DRIFT_FLOW)/views/ppmrx_$(c).lib)

# standard cells of both routed revisions by class (a report, not a check)
.PHONY: cell-classes
cell-classes: $(STAMPS)/final $(DRIFT_STAMPS)/final
	@python3 flow/cell_classes.py base $(BUILD_DIR)/final.def drift $(DRIFT_FLOW)/final.def

# drift additions per unit, estimated in the plan (Area and utilization)
AREA_ESTIMATES := u_estimator=46000 u_branch_metric=17200 u_ingest=3600 u_registers=2800

# standard-cell area of both revisions by unit and by the step that added it, at synthesis,
# placement and routed
.PHONY: area-classes
area-classes: $(STAMPS)/final $(DRIFT_STAMPS)/final
	@python3 flow/area_classes.py $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --revision base synthesis=$(BUILD_DIR)/1_floorplan.def placement=$(BUILD_DIR)/6_detailed_place.def \
	  routed=$(BUILD_DIR)/final.def \
	  --revision drift synthesis=$(DRIFT_FLOW)/1_floorplan.def placement=$(DRIFT_FLOW)/6_detailed_place.def \
	  routed=$(DRIFT_FLOW)/final.def \
	  --base base $(foreach estimate,$(AREA_ESTIMATES),--estimate $(estimate))

.PHONY: drift-worst-paths
drift-worst-paths: $(DRIFT_STAMPS)/final
	@$(call worst_paths,$(DRIFT_FLOW)/final.odb,$(DRIFT_FLOW)/final_%s.spef,$(DRIFT_FLOW)/worst_paths,)
	@cat $(DRIFT_FLOW)/worst_paths.rpt

drift_gate = $(MAKE) --no-print-directory $(1) GATE_NETLIST=$(DRIFT_FLOW)/final.v GATESIM_DIR=$(DRIFT_REVISION)/gatesim
drift-gate-scan: $(DRIFT_STAMPS)/final
	@$(call drift_gate,gate-scan)
drift-gate-reset: $(DRIFT_STAMPS)/final
	@$(call drift_gate,gate-reset)

# The drift registers add core registers loaded from the APB holding registers, so the drift
# revision keeps its own list of masked flops.
drift_masks = $(MAKE) --no-print-directory $(1) CAPTURE_MASKS_DB=$(DRIFT_FLOW)/final.odb CAPTURE_MASKS_LIST=doc/capture_masks_drift.txt \
  CAPTURE_MASKS_OUT=$(DRIFT_FLOW)/reports CAPTURE_MASKS_LOGS=$(DRIFT_LOGS)
drift-capture-masks: $(DRIFT_STAMPS)/final
	@$(call drift_masks,capture-masks)
drift-capture-masks-update: $(DRIFT_STAMPS)/final
	@$(call drift_masks,capture-masks-update)

# Bench runs that fail on the drift revision and stand in signoff/pending. They stay out of the
# sign-off bench, whose gate and mutant checks need every listed run to pass, and run here on the
# patched RTL with the SRAM models.
DRIFT_MISSES := drift_ramp drift_rate_offset
DRIFT_MISS_DIR := $(DRIFT_REVISION)/misses
drift_bench_files = $(shell python3 -c "import json; d = json.load(open('eco/drift.json')); print(' '.join(d['files'] + d['bench']['files']))")
.PHONY: drift-bench-misses
drift-bench-misses: $(DRIFT_STAMPS)/source
	@mkdir -p $(DRIFT_MISS_DIR)
	@failed=""; \
	for run in $(DRIFT_MISSES); do \
	  log=$(DRIFT_MISS_DIR)/$$run.log; \
	  ( $(call gate_sim,$(DRIFT_MISS_DIR),ppmrx_tb,$(drift_bench_files),,+test=$$run +period_ns=8.7) ) > $$log 2>&1; \
	  if tail -n 1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then echo "$$run: PASS"; \
	  else grep -m 3 -E 'BENCH FAIL|Error|error' $$log; echo "$$run: FAIL, log in $$log"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "drift bench misses: failed:$$failed"; exit 1; fi

# The two runs above at the default of eight passes a frame, held to the same bounds. The sign-off
# bench already lists the twelve runs that it allows, so these run here as the misses do.
DRIFT_PASSES8 := drift_ramp_passes8 drift_rate_offset_passes8
DRIFT_PASSES8_DIR := $(DRIFT_REVISION)/passes8
.PHONY: drift-bench-passes8
drift-bench-passes8: $(DRIFT_STAMPS)/source
	@mkdir -p $(DRIFT_PASSES8_DIR)
	@failed=""; \
	for run in $(DRIFT_PASSES8); do \
	  log=$(DRIFT_PASSES8_DIR)/$$run.log; \
	  ( $(call gate_sim,$(DRIFT_PASSES8_DIR),ppmrx_tb,$(drift_bench_files),,+test=$$run +period_ns=8.7) ) > $$log 2>&1; \
	  if tail -n 1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then echo "$$run: PASS"; \
	  else grep -m 3 -E 'BENCH FAIL|Error|error' $$log; echo "$$run: FAIL, log in $$log"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "drift bench at eight passes: failed:$$failed"; exit 1; fi

# every project script on the drift revision, each run even after another fails
drift-scripts:
	@failed=""; \
	for target in drift-check-floorplan compare-databases test-compare drift-clock-report drift-gate-scan drift-gate-reset drift-capture-masks drift-correlation drift-bench-misses drift-bench-passes8; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "drift scripts: failed:$$failed"; exit 1; fi; \
	echo "drift scripts: every one passed"
