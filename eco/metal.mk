# Metal revision: the base with eco/metal.patch applied to a copy of its RTL, bench and model, and
# built on the base's routed database by connecting spare cells with the metal and via layers only.
# No standard cell is added, removed, moved or resized.

METAL_PATCH ?= eco/metal.patch
METAL_REVISION := $(BUILD)/metal_revision
METAL_SOURCE := $(METAL_REVISION)/src
METAL_SYNTH := $(METAL_REVISION)/synth
METAL_FLOW := $(METAL_REVISION)/flow
METAL_NETLIST := $(METAL_SYNTH)/ppmrx.v
METAL_STAMPS := $(METAL_FLOW)/stamps
METAL_LOGS := $(METAL_FLOW)/logs
METAL_RTL = $(sort $(shell ls $(METAL_SOURCE)/rtl/*.v 2>/dev/null))
METAL_CONNECTIONS := eco/metal_connections.tcl

$(METAL_STAMPS)/%: private STAMPS := $(METAL_STAMPS)
$(METAL_STAMPS)/%: private LOGS := $(METAL_LOGS)
metal_env = BUILD_DIR=$(METAL_FLOW) NETLIST=$(METAL_NETLIST)

.PHONY: metal-source metal-synth metal-route metal-final metal-gds metal-views

metal-source: $(METAL_STAMPS)/source
metal-synth: $(METAL_STAMPS)/synth
metal-route: $(METAL_STAMPS)/eco
metal-final: $(METAL_STAMPS)/final
metal-gds: $(METAL_STAMPS)/gds
metal-views: $(METAL_STAMPS)/views

# sources: rtl/, tb/ and model/ copied and patched
metal_apply = rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE) && cp -a rtl tb model $(METAL_SOURCE)/ \
  && patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_SOURCE) < $(METAL_PATCH)
$(METAL_STAMPS)/source: FORCE
	@if [ ! -f "$(METAL_PATCH)" ]; then echo "metal source: $(METAL_PATCH) is missing"; exit 1; fi
	$(call stage,source,$(RTL) $(wildcard tb/*) $(wildcard model/*.py) $(METAL_PATCH),$(metal_apply),$(METAL_SOURCE)/rtl/ppmrx.v)

$(METAL_STAMPS)/synth: $(METAL_STAMPS)/source FORCE
	@mkdir -p $(METAL_SYNTH)
	$(call stage,synth,$(METAL_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT),$(call synthesize,$(METAL_NETLIST),$(METAL_SYNTH)/stages,$(FUNC_SDC),$(METAL_RTL)),$(METAL_NETLIST))
	@grep -E '^synthesis:' $(LOGS)/synth.log

# the base revision's routed database and the stage that makes it
METAL_BASE_DB ?= $(BUILD_DIR)/final.odb
METAL_BASE_STAGE ?= $(STAMPS)/final

# Spare cells joined on the base's routed database, the touched nets routed again in the
# router's incremental mode, then the base's final stage in the metal revision's folder.
$(METAL_STAMPS)/eco: $(METAL_BASE_STAGE) FORCE
	$(call stage,eco,$(METAL_BASE_DB) $(METAL_CONNECTIONS) flow/metal_eco.tcl $(ROUTE_COMMON),ECO_BASE_DB=$(METAL_BASE_DB) METAL_CONNECTIONS=$(METAL_CONNECTIONS) $(metal_env) $(call place_and_route_allowing,flow/metal_eco.tcl,placement power_grid clocked routed route_violations antennas,$(ROUTE_MESSAGES)),$(METAL_FLOW)/12_eco.odb)

$(METAL_STAMPS)/final: $(METAL_STAMPS)/eco FORCE
	$(call stage,final,$(METAL_FLOW)/12_eco.odb flow/final.tcl $(ROUTE_COMMON),$(metal_env) $(call place_and_route_allowing,flow/final.tcl,placement power_grid clocked routed route_violations antennas limits,$(ROUTE_MESSAGES)),$(METAL_FLOW)/final.def)

# layout stream and hand-off views
$(METAL_STAMPS)/gds: $(METAL_STAMPS)/final FORCE
	$(call stage,gds,$(METAL_FLOW)/final.def flow/gds.py,CELL_GDS='$(CELL_GDS)' $(PYTHON_EXE) flow/gds.py $(METAL_FLOW)/final.def $(METAL_FLOW)/final.gds,$(METAL_FLOW)/final.gds)

METAL_VIEWS := $(METAL_FLOW)/views
METAL_VIEW_SDC := $(METAL_VIEWS)/ppmrx.sdc
$(METAL_STAMPS)/views: $(METAL_STAMPS)/final FORCE
	@mkdir -p $(METAL_VIEWS)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $(METAL_VIEW_SDC)
	$(call stage,views,$(METAL_FLOW)/final.odb $(METAL_FLOW)/final_slow.spef flow/views.tcl $(METAL_VIEW_SDC) $(FLOW_COMMON),for corner in slow typ fast; do $(metal_env) VIEW_CORNER=$$corner VIEW_SDC=$(METAL_VIEW_SDC) $(call place_and_route_allowing,flow/views.tcl,,$(VIEW_MESSAGES)) || exit 1; done,$(METAL_VIEWS)/ppmrx_fast.lib)
	@ls $(METAL_VIEWS)

# Worst path of each group, and through each net that the ECO touched, on the flow's extraction
# and on sign-off's. Sign-off's parasitics come from a 'signoff run --only slack' of the metal
# revision into METAL_SIGNOFF_TIMING.
METAL_SIGNOFF_TIMING ?= $(METAL_REVISION)/signoff-timing
BASE_SIGNOFF_TIMING ?= $(BUILD)/signoff-timing-base
.PHONY: metal-worst-paths metal-signoff-paths base-signoff-paths
metal-worst-paths: $(METAL_STAMPS)/final
	@WORST_NETS=$(METAL_FLOW)/reports/metal_eco_nets.txt; export WORST_NETS; \
	  $(call worst_paths,$(METAL_FLOW)/final.odb,$(METAL_FLOW)/final_%s.spef,$(METAL_FLOW)/worst_paths,)
	@cat $(METAL_FLOW)/worst_paths.rpt

metal-signoff-paths: $(METAL_STAMPS)/final
	@mkdir -p $(METAL_FLOW)/signoff_spef
	@signoff run signoff/ppmrx_metal.toml --only slack --out $(METAL_SIGNOFF_TIMING) > $(METAL_LOGS)/signoff_timing.log 2>&1 \
	  || { tail -n 20 $(METAL_LOGS)/signoff_timing.log; exit 1; }
	@ln -sf $(abspath $(METAL_SIGNOFF_TIMING))/parasitics/slow_1p08V_125C.spef $(METAL_FLOW)/signoff_spef/slow.spef
	@ln -sf $(abspath $(METAL_SIGNOFF_TIMING))/parasitics/fast_1p32V_m40C.spef $(METAL_FLOW)/signoff_spef/fast.spef
	@WORST_NETS=$(METAL_FLOW)/reports/metal_eco_nets.txt; export WORST_NETS; \
	  $(call worst_paths,$(METAL_FLOW)/final.odb,$(METAL_FLOW)/signoff_spef/%s.spef,$(METAL_FLOW)/worst_paths_signoff,)
	@cat $(METAL_FLOW)/worst_paths_signoff.rpt

# the project's own scripts on the metal revision's routed design
.PHONY: metal-scripts metal-clock-report metal-gate-scan metal-gate-reset metal-capture-masks metal-capture-masks-update metal-compare-databases
metal-clock-report: $(METAL_STAMPS)/final
	@mkdir -p $(METAL_FLOW)/reports
	@$(call clock_report,$(METAL_FLOW)/final.odb,$(METAL_FLOW)/final_%s.spef,$(METAL_FLOW)/reports/clock_final.rpt,) > $(METAL_LOGS)/clock_report_final.log 2>&1 \
	  || { grep -E '^(FAIL|Error)|clock report' $(METAL_LOGS)/clock_report_final.log; exit 1; }
	@cat $(METAL_FLOW)/reports/clock_final.rpt

# The spare flip-flop that joins chain 7 is no scan flop, so the chains hold one flop more than
# the netlist's scan flops.
METAL_SCAN_SPARES := 1
METAL_GATESIM := $(METAL_REVISION)/gatesim
metal-gate-scan metal-gate-reset: GATESIM_DIR := $(METAL_GATESIM)
metal-gate-scan: $(METAL_STAMPS)/final
	$(call gate_run,metal-gate-scan,$(call gate_sim,$(METAL_GATESIM),scan_shift_tb,$(METAL_FLOW)/final.v,tb/scan_shift_tb.sv,+scan_flops=$$(( $$(grep -c -E '^ *sg13g2_sdf' $(METAL_FLOW)/final.v) + $(METAL_SCAN_SPARES) ))),$(METAL_GATESIM)/scan.log,scan shift)

metal-gate-reset: $(METAL_STAMPS)/final
	$(call gate_run,metal-gate-reset,$(call reset_sim,$(METAL_GATESIM),$(METAL_FLOW)/final.v),$(METAL_GATESIM)/reset.log,reset)

# HOLD_CORRECTION is loaded from the APB holding registers, so the metal revision keeps its own
# list of masked flops.
metal_masks = $(MAKE) --no-print-directory $(1) CAPTURE_MASKS_DB=$(METAL_FLOW)/final.odb CAPTURE_MASKS_LIST=doc/capture_masks_metal.txt \
  CAPTURE_MASKS_OUT=$(METAL_FLOW)/reports CAPTURE_MASKS_LOGS=$(METAL_LOGS)
metal-capture-masks: $(METAL_STAMPS)/final
	@$(call metal_masks,capture-masks)
metal-capture-masks-update: $(METAL_STAMPS)/final
	@$(call metal_masks,capture-masks-update)

# outline, core and rows, tracks, pins, macros and the grid, equal to the base's
metal-compare-databases: $(METAL_STAMPS)/final $(METAL_BASE_STAGE)
	@mkdir -p $(METAL_LOGS) $(METAL_FLOW)/reports
	@$(call compare_databases,$(BASE_FLOW)/final.def,$(METAL_FLOW)/final.def,,$(METAL_FLOW)/reports/compare_databases.rpt) \
	  > $(METAL_LOGS)/compare_databases.log 2>&1 || { grep -E '^(FAIL|compare|Error)' $(METAL_LOGS)/compare_databases.log; exit 1; }
	@cat $(METAL_FLOW)/reports/compare_databases.rpt

# every project script on the metal revision, each run even after another fails
metal-scripts:
	@failed=""; \
	for target in metal-compare-databases changed-masks test-changed-masks metal-clock-report metal-gate-scan metal-gate-reset metal-capture-masks metal-worst-paths metal-signoff-paths base-signoff-paths; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal scripts: failed:$$failed"; exit 1; fi; \
	echo "metal scripts: every one passed"

# the clock-to-output delays of the metal revision's timing views (a report, not a check)
.PHONY: metal-view-delays
metal-view-delays: $(METAL_STAMPS)/views
	@python3 flow/view_delays.py $(foreach c,slow typ fast,$(METAL_VIEWS)/ppmrx_$(c).lib)

# the connection table of the run record, from the connection list and both routed layouts
METAL_TABLE ?= runs/23_metal_connections.rst
.PHONY: metal-table
metal-table: $(METAL_STAMPS)/final
	@python3 flow/metal_table.py $(METAL_CONNECTIONS) $(BASE_FLOW)/final.def $(METAL_FLOW)/final.def $(METAL_TABLE)

# the base's worst paths on sign-off's parasitics, to set beside the metal revision's
base-signoff-paths: $(STAMPS)/final
	@mkdir -p $(BUILD_DIR)/signoff_spef $(LOGS)
	@signoff run signoff/ppmrx.toml --only slack --out $(BASE_SIGNOFF_TIMING) > $(LOGS)/signoff_timing.log 2>&1 \
	  || { tail -n 20 $(LOGS)/signoff_timing.log; exit 1; }
	@ln -sf $(abspath $(BASE_SIGNOFF_TIMING))/parasitics/slow_1p08V_125C.spef $(BUILD_DIR)/signoff_spef/slow.spef
	@ln -sf $(abspath $(BASE_SIGNOFF_TIMING))/parasitics/fast_1p32V_m40C.spef $(BUILD_DIR)/signoff_spef/fast.spef
	@$(call worst_paths,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/signoff_spef/%s.spef,$(BUILD_DIR)/worst_paths_signoff,)
	@cat $(BUILD_DIR)/worst_paths_signoff.rpt
