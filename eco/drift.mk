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
DRIFT_SETTINGS := eco/drift_settings.tcl
drift_env = BUILD_DIR=$(DRIFT_FLOW) NETLIST=$(DRIFT_NETLIST) FLOW_SETTINGS=$(DRIFT_SETTINGS)
$(DRIFT_STAMPS)/%: private STAMPS := $(DRIFT_STAMPS)
$(DRIFT_STAMPS)/%: private LOGS := $(DRIFT_LOGS)
$(DRIFT_STAMPS)/%: private R_FLOW := $(DRIFT_FLOW)
$(DRIFT_STAMPS)/%: private R_NETLIST := $(DRIFT_NETLIST)
$(DRIFT_STAMPS)/%: private R_SYNTH := $(DRIFT_SYNTH)
$(DRIFT_STAMPS)/%: private R_RTL = $(DRIFT_RTL)
$(DRIFT_STAMPS)/%: private R_SDC := $(FUNC_SDC)
$(DRIFT_STAMPS)/%: private R_SETTINGS := $(DRIFT_SETTINGS)
$(DRIFT_STAMPS)/%: private R_BASE_DB := $(DRIFT_BASE_DB)
$(DRIFT_STAMPS)/%: private R_ENV = $(drift_env)
$(DRIFT_STAMPS)/%: private R_ROUTE_REPAIR := $(DRIFT_ROUTE_REPAIR)
RELAID_STAMPS += $(DRIFT_STAMPS)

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

# synthesis, floorplan and the later stages as flow/relaid.mk gives them
$(DRIFT_STAMPS)/restart: $(DRIFT_BASE_STAGE)
DRIFT_VIEWS := $(DRIFT_FLOW)/views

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
# levels and stage delays of the drift revision's tree (a report, not a check)
.PHONY: drift-clock-levels
drift-clock-levels: $(DRIFT_STAMPS)/final
	@FLOW_SETTINGS=$(DRIFT_SETTINGS) $(call clock_levels,$(DRIFT_FLOW)/final.odb,$(DRIFT_FLOW)/final_%s.spef,$(DRIFT_FLOW)/reports/clock_levels.rpt) > $(DRIFT_LOGS)/clock_levels.log 2>&1 \
	  || { grep -E '^Error|clock levels' $(DRIFT_LOGS)/clock_levels.log; exit 1; }
	@cat $(DRIFT_FLOW)/reports/clock_levels.rpt

drift-clock-report: $(DRIFT_STAMPS)/final
	@mkdir -p $(DRIFT_FLOW)/reports
	@FLOW_SETTINGS=$(DRIFT_SETTINGS) $(call clock_report,$(DRIFT_FLOW)/final.odb,$(DRIFT_FLOW)/final_%s.spef,$(DRIFT_FLOW)/reports/clock_final.rpt,) > $(DRIFT_LOGS)/clock_report_final.log 2>&1 \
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
DRIFT_CORRELATION ?= runs/23_drift_correlation.rst
.PHONY: drift-correlation drift-clock-report-signoff drift-path-classes
drift-correlation: $(DRIFT_STAMPS)/final
	@signoff run signoff/ppmrx_drift.toml --only timing --out $(DRIFT_SIGNOFF_TIMING) > $(DRIFT_LOGS)/signoff_timing.log 2>&1 \
	  || { tail -n 20 $(DRIFT_LOGS)/signoff_timing.log; exit 1; }
	@python3 flow/correlation.py $(DRIFT_FLOW)/reports/final_setup_slow.rpt $(DRIFT_FLOW)/reports/final_hold_fast.rpt \
	  $(DRIFT_SIGNOFF_TIMING)/timing/func $(DRIFT_CORRELATION)

# the clock report on sign-off's own extraction of each corner, from the timing run above
drift-clock-report-signoff: $(DRIFT_STAMPS)/final
	@[ $(DRIFT_SIGNOFF_TIMING)/parasitics -nt $(DRIFT_FLOW)/final.def ] || $(MAKE) --no-print-directory drift-correlation
	@mkdir -p $(DRIFT_FLOW)/signoff_spef
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  [ -f $(DRIFT_SIGNOFF_TIMING)/parasitics/$$corner.spef ] || { echo "drift clock report: no sign-off parasitics for $$corner"; exit 1; }; \
	  ln -sf $(abspath $(DRIFT_SIGNOFF_TIMING))/parasitics/$$corner.spef $(DRIFT_FLOW)/signoff_spef/$${corner%%_*}.spef; \
	done
	@FLOW_SETTINGS=$(DRIFT_SETTINGS) $(call clock_report,$(DRIFT_FLOW)/final.odb,$(DRIFT_FLOW)/signoff_spef/%s.spef,$(DRIFT_FLOW)/reports/clock_signoff.rpt,) > $(DRIFT_LOGS)/clock_report_signoff.log 2>&1 \
	  || { grep -E '^(FAIL|Error)|clock report' $(DRIFT_LOGS)/clock_report_signoff.log; exit 1; }
	@cat $(DRIFT_FLOW)/reports/clock_signoff.rpt

# the worst slack of each budget class of the plan on the routed revision (a report, not a check);
# the budgets are the speed grade's, so at 8.7 ns only the slack is read
drift-path-classes: $(DRIFT_STAMPS)/final
	@mkdir -p $(DRIFT_FLOW)/reports
	@$(call path_classes,$(DRIFT_FLOW)/final.odb,$(DRIFT_FLOW)/final_%s.spef,$(DRIFT_FLOW)/reports/path_classes_final,,$(DRIFT_SETTINGS))
	@cat $(DRIFT_FLOW)/reports/path_classes_final.rpt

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
	@export FLOW_SETTINGS=$(DRIFT_SETTINGS); $(call worst_paths,$(DRIFT_FLOW)/final.odb,$(DRIFT_FLOW)/final_%s.spef,$(DRIFT_FLOW)/worst_paths,)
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
	for target in drift-check-floorplan drift-check-read-registers compare-databases test-compare drift-clock-report drift-clock-levels drift-path-classes drift-worst-paths drift-gate-scan drift-gate-reset drift-capture-masks drift-correlation drift-clock-report-signoff drift-bench-misses drift-bench-passes8; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "drift scripts: failed:$$failed"; exit 1; fi; \
	echo "drift scripts: every one passed"
