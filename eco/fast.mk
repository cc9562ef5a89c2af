# Speed grade ppmrx_fast: the metal revision's function with core_clk at 7.40 ns, synthesized,
# placed, clocked and routed again in the base's routed floorplan, as the drift revision is.
# FAST_PATCH names an RTL change applied after eco/metal.patch; empty, the grade's source is the
# metal revision's.

FAST_PATCH ?=
FAST_REVISION := $(BUILD)/fast_grade
FAST_SOURCE := $(FAST_REVISION)/src
FAST_SYNTH := $(FAST_REVISION)/synth
FAST_FLOW := $(FAST_REVISION)/flow
FAST_NETLIST := $(FAST_SYNTH)/ppmrx.v
FAST_STAMPS := $(FAST_FLOW)/stamps
FAST_LOGS := $(FAST_FLOW)/logs
FAST_RTL = $(sort $(shell ls $(FAST_SOURCE)/rtl/*.v 2>/dev/null))
FAST_SDC := constraints/func_fast.sdc
FAST_SETTINGS := eco/fast_settings.tcl
FAST_BASE_DB ?= $(BASE_FLOW)/final.odb
FAST_BASE_STAGE ?= $(STAMPS)/final
# Options of the repair on global routes, as the drift revision's
FAST_ROUTE_REPAIR ?= $(DRIFT_ROUTE_REPAIR)

fast_env = BUILD_DIR=$(FAST_FLOW) NETLIST=$(FAST_NETLIST) FLOW_SETTINGS=$(FAST_SETTINGS)
$(FAST_STAMPS)/%: private STAMPS := $(FAST_STAMPS)
$(FAST_STAMPS)/%: private LOGS := $(FAST_LOGS)
$(FAST_STAMPS)/%: private R_FLOW := $(FAST_FLOW)
$(FAST_STAMPS)/%: private R_NETLIST := $(FAST_NETLIST)
$(FAST_STAMPS)/%: private R_SYNTH := $(FAST_SYNTH)
$(FAST_STAMPS)/%: private R_RTL = $(FAST_RTL)
$(FAST_STAMPS)/%: private R_SDC := $(FAST_SDC)
$(FAST_STAMPS)/%: private R_SETTINGS := $(FAST_SETTINGS)
$(FAST_STAMPS)/%: private R_BASE_DB := $(FAST_BASE_DB)
$(FAST_STAMPS)/%: private R_ENV = $(fast_env)
$(FAST_STAMPS)/%: private R_ROUTE_REPAIR := $(FAST_ROUTE_REPAIR)
RELAID_STAMPS += $(FAST_STAMPS)

.PHONY: fast-source fast-synth fast-restart fast-place fast-cts fast-global-route fast-route fast-final fast-gds fast-views

fast-source: $(FAST_STAMPS)/source
fast-synth: $(FAST_STAMPS)/synth
fast-restart: $(FAST_STAMPS)/grid
fast-place: $(FAST_STAMPS)/detailed_place
fast-cts: $(FAST_STAMPS)/cts
fast-global-route: $(FAST_STAMPS)/global_route
fast-route: $(FAST_STAMPS)/eco
fast-final: $(FAST_STAMPS)/final
fast-gds: $(FAST_STAMPS)/gds
fast-views: $(FAST_STAMPS)/views

# sources: rtl/, tb/ and model/ with the metal revision's patch, then the grade's own if any
fast_apply = rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE) && cp -a rtl tb model $(FAST_SOURCE)/ \
  $(foreach patch,$(METAL_PATCH) $(FAST_PATCH),&& patch -p1 --batch --forward --remove-empty-files --no-backup-if-mismatch -d $(FAST_SOURCE) < $(patch))
$(FAST_STAMPS)/source: FORCE
	@for patch in $(METAL_PATCH) $(FAST_PATCH); do [ -f $$patch ] || { echo "fast source: $$patch is missing"; exit 1; }; done
	$(call stage,source,$(RTL) $(wildcard tb/*) $(wildcard model/*.py) $(METAL_PATCH) $(FAST_PATCH),$(fast_apply),$(FAST_SOURCE)/rtl/ppmrx.v)

# synthesis, floorplan and the later stages as flow/relaid.mk gives them
$(FAST_STAMPS)/restart: $(FAST_BASE_STAGE)

# the project's own scripts on the grade
.PHONY: fast-check-floorplan fast-compare-databases fast-clock-report fast-read-registers fast-worst-paths
.PHONY: fast-gate-scan fast-gate-reset fast-capture-masks fast-capture-masks-update fast-correlation
.PHONY: fast-picture fast-congestion-picture fast-view-delays fast-cell-classes fast-scripts
.PHONY: fast-clock-levels fast-path-classes test-path-classes fast-clock-report-signoff test-clock-lead

fast-check-floorplan: $(FAST_STAMPS)/detailed_place
	@mkdir -p $(FAST_LOGS)
	@FLOW_SETTINGS=$(FAST_SETTINGS) CHECK_DB=$(FAST_FLOW)/6_detailed_place.odb CHECK_LEGALIZED=1 CHECK_REPORT=$(FAST_FLOW)/check_floorplan.rpt \
	  $(call place_and_route,flow/check_floorplan.tcl,) > $(FAST_LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(FAST_LOGS)/check_floorplan.log; exit 1; }
	@cat $(FAST_FLOW)/check_floorplan.rpt

fast-compare-databases: $(FAST_STAMPS)/final $(FAST_BASE_STAGE)
	@mkdir -p $(FAST_LOGS) $(FAST_FLOW)/reports
	@$(call compare_databases,$(BASE_FLOW)/final.def,$(FAST_FLOW)/final.def,,$(FAST_FLOW)/reports/compare_databases.rpt) \
	  > $(FAST_LOGS)/compare_databases.log 2>&1 || { grep -E '^(FAIL|compare|Error)' $(FAST_LOGS)/compare_databases.log; exit 1; }
	@cat $(FAST_FLOW)/reports/compare_databases.rpt

fast-clock-report: $(FAST_STAMPS)/final
	@mkdir -p $(FAST_FLOW)/reports
	@FLOW_SETTINGS=$(FAST_SETTINGS) $(call clock_report,$(FAST_FLOW)/final.odb,$(FAST_FLOW)/final_%s.spef,$(FAST_FLOW)/reports/clock_final.rpt,) > $(FAST_LOGS)/clock_report_final.log 2>&1 \
	  || { grep -E '^(FAIL|Error)|clock report' $(FAST_LOGS)/clock_report_final.log; exit 1; }
	@cat $(FAST_FLOW)/reports/clock_final.rpt

fast-read-registers:
	@$(MAKE) --no-print-directory fast-final
	@$(MAKE) --no-print-directory check-read-registers READ_REGISTERS_DB=$(FAST_FLOW)/final.odb \
	  READ_REGISTERS_OUT=$(FAST_FLOW)/reports READ_REGISTERS_LOGS=$(FAST_LOGS)

fast-worst-paths: $(FAST_STAMPS)/final
	@export FLOW_SETTINGS=$(FAST_SETTINGS); $(call worst_paths,$(FAST_FLOW)/final.odb,$(FAST_FLOW)/final_%s.spef,$(FAST_FLOW)/worst_paths,)
	@cat $(FAST_FLOW)/worst_paths.rpt

fast_gate = $(MAKE) --no-print-directory $(1) GATE_NETLIST=$(FAST_FLOW)/final.v GATESIM_DIR=$(FAST_REVISION)/gatesim
fast-gate-scan: $(FAST_STAMPS)/final
	@$(call fast_gate,gate-scan)
fast-gate-reset: $(FAST_STAMPS)/final
	@$(call fast_gate,gate-reset)

# HOLD_CORRECTION is a synthesized register here, where the metal revision's is a spare flop, so
# the grade keeps its own list of masked flops
fast_masks = $(MAKE) --no-print-directory $(1) CAPTURE_MASKS_DB=$(FAST_FLOW)/final.odb CAPTURE_MASKS_LIST=doc/capture_masks_fast.txt \
  CAPTURE_MASKS_OUT=$(FAST_FLOW)/reports CAPTURE_MASKS_LOGS=$(FAST_LOGS)
fast-capture-masks: $(FAST_STAMPS)/final
	@$(call fast_masks,capture-masks)
fast-capture-masks-update: $(FAST_STAMPS)/final
	@$(call fast_masks,capture-masks-update)

# the flow's final timer against sign-off's timing on the same layout (a report, not a check)
FAST_SIGNOFF_TIMING ?= $(FAST_REVISION)/signoff-timing
FAST_CORRELATION ?= runs/23_fast_correlation.rst
fast-correlation: $(FAST_STAMPS)/final
	@signoff run signoff/ppmrx_fast.toml --only timing --out $(FAST_SIGNOFF_TIMING) > $(FAST_LOGS)/signoff_timing.log 2>&1 \
	  || { tail -n 20 $(FAST_LOGS)/signoff_timing.log; exit 1; }
	@python3 flow/correlation.py $(FAST_FLOW)/reports/final_setup_slow.rpt $(FAST_FLOW)/reports/final_hold_fast.rpt \
	  $(FAST_SIGNOFF_TIMING)/timing/func $(FAST_CORRELATION)

# the clock report on sign-off's own extraction of each corner, from the timing run above
fast-clock-report-signoff: $(FAST_STAMPS)/final
	@[ $(FAST_SIGNOFF_TIMING)/parasitics -nt $(FAST_FLOW)/final.def ] || $(MAKE) --no-print-directory fast-correlation
	@mkdir -p $(FAST_FLOW)/signoff_spef
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  [ -f $(FAST_SIGNOFF_TIMING)/parasitics/$$corner.spef ] || { echo "fast clock report: no sign-off parasitics for $$corner"; exit 1; }; \
	  ln -sf $(abspath $(FAST_SIGNOFF_TIMING))/parasitics/$$corner.spef $(FAST_FLOW)/signoff_spef/$${corner%%_*}.spef; \
	done
	@FLOW_SETTINGS=$(FAST_SETTINGS) $(call clock_report,$(FAST_FLOW)/final.odb,$(FAST_FLOW)/signoff_spef/%s.spef,$(FAST_FLOW)/reports/clock_signoff.rpt,) > $(FAST_LOGS)/clock_report_signoff.log 2>&1 \
	  || { grep -E '^(FAIL|Error)|clock report' $(FAST_LOGS)/clock_report_signoff.log; exit 1; }
	@cat $(FAST_FLOW)/reports/clock_signoff.rpt

fast-picture: $(FAST_STAMPS)/final
	@$(PYTHON_EXE) flow/layout_image.py units $(FAST_FLOW)/final.def doc/ppmrx_fast_layout.png 450 > $(FAST_LOGS)/picture.log 2>&1 || { tail -n 10 $(FAST_LOGS)/picture.log; exit 1; }
	@tail -n 3 $(FAST_LOGS)/picture.log

fast-congestion-picture: $(FAST_STAMPS)/global_route
	@$(PYTHON_EXE) flow/layout_image.py congestion $(FAST_FLOW)/9_global_route.def doc/ppmrx_fast_congestion.png 600 \
	  $(FAST_FLOW)/reports/congestion.rpt > $(FAST_LOGS)/congestion_picture.log 2>&1 || { tail -n 10 $(FAST_LOGS)/congestion_picture.log; exit 1; }
	@tail -n 2 $(FAST_LOGS)/congestion_picture.log

fast-view-delays: $(FAST_STAMPS)/views
	@python3 flow/view_delays.py $(foreach c,slow typ fast,$(FAST_FLOW)/views/ppmrx_$(c).lib)

fast-cell-classes: $(STAMPS)/final $(FAST_STAMPS)/final
	@python3 flow/cell_classes.py base $(BUILD_DIR)/final.def fast $(FAST_FLOW)/final.def

# every project script on the grade, each run even after another fails
fast-scripts:
	@failed=""; \
	for target in fast-check-floorplan fast-compare-databases fast-clock-report fast-clock-levels fast-path-classes test-path-classes test-clock-lead fast-read-registers fast-worst-paths fast-gate-scan fast-gate-reset fast-capture-masks fast-correlation fast-clock-report-signoff; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "fast scripts: failed:$$failed"; exit 1; fi; \
	echo "fast scripts: every one passed"

# clock tree levels, cells and stage delays, and the worst slack of each budget class of the plan,
# on the grade's routed design (reports, not checks)
fast-clock-levels: $(FAST_STAMPS)/final
	@FLOW_SETTINGS=$(FAST_SETTINGS) $(call clock_levels,$(FAST_FLOW)/final.odb,$(FAST_FLOW)/final_%s.spef,$(FAST_FLOW)/reports/clock_levels.rpt) > $(FAST_LOGS)/clock_levels.log 2>&1 \
	  || { grep -E '^Error|clock levels' $(FAST_LOGS)/clock_levels.log; exit 1; }
	@cat $(FAST_FLOW)/reports/clock_levels.rpt

# words: database, 'estimated' or parasitics with %s for the corner, report without .rpt, mutation,
# settings if not the grade's
path_classes = rm -f $(3).rpt; for corner in slow fast; do \
    FLOW_SETTINGS=$(or $(5),$(FAST_SETTINGS)) CLASSES_DB=$(1) CLASSES_PARASITICS=$(2) CLASSES_CORNER=$$corner \
      CLASSES_REPORT=$(3)_$$corner.rpt CLASSES_MUTATION=$(4) $(call place_and_route,flow/path_classes.tcl,) > $(3)_$$corner.log 2>&1 \
      || { grep -E '^Error|path classes' $(3)_$$corner.log | tail -n 5; exit 1; }; \
  done; cat $(3)_slow.rpt $(3)_fast.rpt > $(3).rpt
fast-path-classes: $(FAST_STAMPS)/final
	@mkdir -p $(FAST_FLOW)/reports
	@$(call path_classes,$(FAST_FLOW)/6_detailed_place.odb,estimated,$(FAST_FLOW)/reports/path_classes_place,)
	@$(call path_classes,$(FAST_FLOW)/final.odb,$(FAST_FLOW)/final_%s.spef,$(FAST_FLOW)/reports/path_classes_final,)
	@cat $(FAST_FLOW)/reports/path_classes_place.rpt $(FAST_FLOW)/reports/path_classes_final.rpt

# an SRAM clock pin moved onto its read registers' branch fails the grade's lead bounds
test-clock-lead: $(FAST_STAMPS)/cts
	@mkdir -p $(FAST_FLOW)/cases $(LOGS)
	$(call expect_failure,late_sram_clock,FLOW_SETTINGS=$(FAST_SETTINGS) $(call clock_report,$(FAST_FLOW)/7_cts.odb,estimated,$(FAST_FLOW)/cases/clock.rpt,$(CASES)/late_sram_clock.tcl),^alpha .*FAIL lead -?[0-9.]+ ns outside 0.20 to 0.45)

# a class that matches nothing stops the report
test-path-classes: $(FAST_STAMPS)/detailed_place
	@mkdir -p $(FAST_FLOW)/cases $(LOGS)
	$(call expect_failure,renamed_recursion,$(call path_classes,$(FAST_FLOW)/6_detailed_place.odb,estimated,$(FAST_FLOW)/cases/classes,$(CASES)/renamed_recursion.tcl),path classes: nothing matches registers u_inner.state_metric)

# standard-cell area of the base and the grade by unit and by the step that added it (a report)
.PHONY: fast-area-classes
fast-area-classes: $(STAMPS)/final $(FAST_STAMPS)/final
	@python3 flow/area_classes.py $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --revision base synthesis=$(BUILD_DIR)/1_floorplan.def placement=$(BUILD_DIR)/6_detailed_place.def \
	  routed=$(BUILD_DIR)/final.def \
	  --revision fast synthesis=$(FAST_FLOW)/1_floorplan.def placement=$(FAST_FLOW)/6_detailed_place.def \
	  routed=$(FAST_FLOW)/final.def --base base
