SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# kit
export PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(SRAM_KIT)/lef/$(sram).lef)
# cells first, since the first Liberty file sets the units
export SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)

# design
RTL ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# build folders
BUILD := build
SYNTH_DIR := $(BUILD)/synth
export BUILD_DIR := $(BUILD)/flow
export NETLIST := $(SYNTH_DIR)/ppmrx.v
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs

include tools/tools.mk
include tools/gatesim.mk
include flow/capture_masks.mk
include flow/read_registers.mk

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/stage.tcl tools/tools.mk

# A stage runs again only when the hash of its inputs and of its command differs from the hash in
# its stamp, so a touched file with unchanged content costs nothing.
# words: stage, input files, command, main output
define stage
@mkdir -p $(STAMPS) $(LOGS)
@hash=$$( { printf '%s' '$(subst ','\'',$(3))'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $@ ] && [ -f $(4) ] && [ "$$(cat $@)" = "$$hash" ]; then \
  echo "$(1): up to date"; \
else \
  rm -f $@; \
  echo "$(1): running, log in $(LOGS)/$(1).log"; \
  start=$$(date +%s); \
  ( $(3) ) > $(LOGS)/$(1).log 2>&1 || { tail -n 25 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; }; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  echo "$$hash" > $@; \
fi
endef

.PHONY: synth floorplan scan_swap pdn global_place scan_stitch detailed_place place
.PHONY: ci-flow check-constraints equivalence early check-floorplan test-checks FORCE

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
scan_swap: $(STAMPS)/scan_swap
pdn: $(STAMPS)/pdn
global_place: $(STAMPS)/global_place
scan_stitch: $(STAMPS)/scan_stitch
detailed_place: $(STAMPS)/detailed_place
place: detailed_place

$(STAMPS)/synth: FORCE
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT),$(call synthesize,$(NETLIST),$(SYNTH_DIR)/stages,$(FUNC_SDC),$(RTL)),$(NETLIST))
	@grep -E '^synthesis:' $(LOGS)/synth.log

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stage,floorplan,$(NETLIST) flow/floorplan.tcl $(FUNC_SDC) $(FLOW_COMMON),$(call place_and_route,flow/floorplan.tcl,),$(BUILD_DIR)/1_floorplan.odb)

$(STAMPS)/scan_swap: $(STAMPS)/floorplan FORCE
	$(call stage,scan_swap,$(BUILD_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),$(call place_and_route,flow/scan_swap.tcl,),$(BUILD_DIR)/2_scan_swap.odb)

$(STAMPS)/pdn: $(STAMPS)/scan_swap FORCE
	$(call stage,pdn,$(BUILD_DIR)/2_scan_swap.odb flow/pdn.tcl flow/supplies.tcl $(FLOW_COMMON),$(call place_and_route,flow/pdn.tcl,power_grid),$(BUILD_DIR)/3_pdn.odb)

$(STAMPS)/global_place: $(STAMPS)/pdn FORCE
	$(call stage,global_place,$(BUILD_DIR)/3_pdn.odb flow/global_place.tcl flow/eco_port_registers.tcl $(FUNC_SDC) $(FLOW_COMMON),$(call place_and_route,flow/global_place.tcl,clocked) && $(call place_and_route,flow/eco_port_registers.tcl,),$(BUILD_DIR)/4_global_place.odb)

$(STAMPS)/scan_stitch: $(STAMPS)/global_place FORCE
	$(call stage,scan_stitch,$(BUILD_DIR)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),$(call place_and_route,flow/scan_stitch.tcl,),$(BUILD_DIR)/5_scan_stitch.odb)

$(STAMPS)/detailed_place: $(STAMPS)/scan_stitch FORCE
	$(call stage,detailed_place,$(BUILD_DIR)/5_scan_stitch.odb flow/detailed_place.tcl flow/spare_cells.tcl flow/share_ties.tcl flow/supplies.tcl $(FUNC_SDC) $(FLOW_COMMON),$(call place_and_route,flow/detailed_place.tcl,placement power_grid clocked),$(BUILD_DIR)/6_detailed_place.odb)

# constraints of both modes on the stitched design: every name matches, every endpoint is timed
check-constraints: $(STAMPS)/scan_stitch
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CHECK_DB=$(BUILD_DIR)/5_scan_stitch.odb CHECK_SDC=$$sdc CHECK_REPORT=$(BUILD_DIR)/check_setup_$$(basename $$sdc .sdc).rpt \
	    $(call place_and_route,flow/check_constraints.tcl,) > $(LOGS)/check_constraints_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -n 20 $(LOGS)/check_constraints_$$(basename $$sdc .sdc).log; exit 1; }; \
	  grep '^constraints:' $(LOGS)/check_constraints_$$(basename $$sdc .sdc).log; \
	done

# floorplan and scan targets on a placed database
CHECK_DB ?= $(BUILD_DIR)/6_detailed_place.odb
CHECK_LEGALIZED ?= 1
CHECK_MUTATION ?=
check-floorplan: $(if $(filter $(BUILD_DIR)/6_detailed_place.odb,$(CHECK_DB)),$(STAMPS)/detailed_place)
	@CHECK_DB=$(CHECK_DB) CHECK_LEGALIZED=$(CHECK_LEGALIZED) CHECK_MUTATION=$(CHECK_MUTATION) CHECK_REPORT=$(BUILD_DIR)/check_floorplan_$(basename $(notdir $(CHECK_DB))).rpt \
	  $(call place_and_route,flow/check_floorplan.tcl,) > $(LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(LOGS)/check_floorplan.log; exit 1; }
	@cat $(BUILD_DIR)/check_floorplan_$(basename $(notdir $(CHECK_DB))).rpt

ci-flow: $(STAMPS)/scan_stitch check-constraints
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/5_scan_stitch.odb CHECK_LEGALIZED=0
	@$(MAKE) --no-print-directory capture-masks

# the scan capture masks on the stitched netlist, or on the routed one by CAPTURE_MASKS_DB
capture-masks capture-masks-update test-capture-masks: $(STAMPS)/scan_stitch

# Region densities at the drift revision's size: the base floorplan placed again with the drift
# units' growth padded in, then taken through the base's placement stages and checked like the
# base. Design repair adds its buffers at detailed placement, so the check reads that stage.
DRIFT_DIR := $(BUILD)/drift
.PHONY: drift-size
drift-size: $(STAMPS)/pdn
	@mkdir -p $(DRIFT_DIR) $(LOGS)
	@cp $(BUILD_DIR)/3_pdn.odb $(DRIFT_DIR)/3_pdn.odb
	@for stage in global_place eco_port_registers scan_stitch detailed_place; do \
	  BUILD_DIR=$(DRIFT_DIR) FLOW_SETTINGS=flow/drift_size.tcl $(call place_and_route,flow/$$stage.tcl,) > $(LOGS)/drift_$$stage.log 2>&1 \
	    || { tail -n 20 $(LOGS)/drift_$$stage.log; exit 1; }; \
	done
	@grep -E '^global place: .*drift|^worst slack max' $(LOGS)/drift_global_place.log
	@BUILD_DIR=$(DRIFT_DIR) FLOW_SETTINGS=flow/drift_size.tcl CHECK_DB=$(DRIFT_DIR)/6_detailed_place.odb CHECK_LEGALIZED=1 CHECK_REPORT=$(DRIFT_DIR)/check_floorplan.rpt \
	  $(call place_and_route,flow/check_floorplan.tcl,) > $(LOGS)/drift_check.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(LOGS)/drift_check.log; exit 1; }
	@sed -n '/^drift-size/,$$p' $(DRIFT_DIR)/check_floorplan.rpt

equivalence: $(STAMPS)/scan_stitch
	$(call equivalence,$(BUILD)/equivalence,$(BUILD_DIR)/5_scan_stitch.v,$(SYNTH_DIR)/stages,$(RTL)) > $(LOGS)/equivalence.log 2>&1 \
	  || { tail -n 30 $(LOGS)/equivalence.log; exit 1; }
	@tail -n 5 $(LOGS)/equivalence.log

early: $(STAMPS)/detailed_place
	signoff run signoff/ppmrx.toml --early $(BUILD_DIR)/6_detailed_place.def --out $(BUILD)/signoff-early

# The test command: the sign-off command's source checks with coverage and mutants, the drift and
# metal revisions' and the speed grade's source checks on their patched copies, the flow through
# placement with its own checks, equivalence, the early checks on the placed design, the kit's
# DRC decks beside the SRAMs as the floorplan places them, and the bench and its mutants with
# OUTER_STEPS = 2.
.PHONY: ci
ci:
	signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	@$(MAKE) --no-print-directory drift-source
	signoff run signoff/ppmrx_drift.toml --only lock,design,bench --out $(BUILD)/signoff-ci-drift
	@$(MAKE) --no-print-directory metal-source
	signoff run signoff/ppmrx_metal.toml --only lock,design,bench --out $(BUILD)/signoff-ci-metal
	@$(MAKE) --no-print-directory fast-source
	signoff run signoff/ppmrx_fast.toml --only lock,design,bench --out $(BUILD)/signoff-ci-fast
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory equivalence
	@$(MAKE) --no-print-directory early
	@$(MAKE) --no-print-directory check-floorplan
	@$(MAKE) --no-print-directory test-checks
	@$(MAKE) --no-print-directory floorplan-macro-drc
	@$(MAKE) --no-print-directory test-macro-drc
	@$(MAKE) --no-print-directory steps-mutants
	@$(MAKE) --no-print-directory test-steps-mutants

# The project's own checks, each on a bad input that it must refuse with its own message.
CASES := tests/cases/layout
# words: case, command, expected message
define expect_failure
@mkdir -p $(LOGS)
@if ( $(2) ) > $(LOGS)/case_$(1).log 2>&1; then echo "$(1): a bad input passed"; exit 1; fi; \
if grep -q -E '$(3)' $(LOGS)/case_$(1).log; then echo "$(1): refused, $$(grep -m1 -E '$(3)' $(LOGS)/case_$(1).log)"; \
else tail -n 5 $(LOGS)/case_$(1).log; echo "$(1): failed without the expected message"; exit 1; fi
endef
mutated_check = CHECK_DB=$(BUILD_DIR)/6_detailed_place.odb CHECK_LEGALIZED=1 CHECK_MUTATION=$(CASES)/$(1).tcl \
  CHECK_REPORT=$(BUILD_DIR)/cases/check_floorplan.rpt $(call place_and_route,flow/check_floorplan.tcl,)
constraints_check = CHECK_DB=$(BUILD_DIR)/5_scan_stitch.odb CHECK_SDC=$(CASES)/$(1).sdc \
  CHECK_REPORT=$(BUILD_DIR)/cases/check_setup.rpt $(call place_and_route,flow/check_constraints.tcl,)

test-checks: $(STAMPS)/detailed_place
	@mkdir -p $(BUILD_DIR)/cases
	$(call expect_failure,unmatched_name,$(call constraints_check,unmatched_name),$(MESSAGE_UNMATCHED))
	$(call expect_failure,untimed_outputs,$(call constraints_check,untimed_outputs),$(MESSAGE_UNTIMED)|leaves endpoints untimed)
	$(call expect_failure,overlapping_macros,BUILD_DIR=$(BUILD_DIR)/cases FLOW_SETTINGS=$(CASES)/overlapping_macros.tcl $(call place_and_route,flow/floorplan.tcl,),$(MESSAGE_MACRO_OUTSIDE)|floorplan: .*(overlaps|leaves the core))
	$(call expect_failure,square_die,$(call mutated_check,square_die),^FAIL  outline ratio)
	$(call expect_failure,turned_macro,$(call mutated_check,turned_macro),^FAIL  count1 is R90)
	$(call expect_failure,mirrored_macro,$(call mutated_check,mirrored_macro),^FAIL  bank1 is MX)
	$(call expect_failure,stacked_macros,$(call mutated_check,stacked_macros),^FAIL  count.* overlaps)
	$(call expect_failure,cell_in_keepout,$(call mutated_check,cell_in_keepout),^FAIL  .* lies in a keep-out)
	$(call expect_failure,thinned_cells,$(call mutated_check,thinned_cells),^FAIL  utilization)
	$(call expect_failure,moved_pin,$(call mutated_check,moved_pin),^FAIL  pin tt_valid)
	$(call expect_failure,far_port_register,$(call mutated_check,far_port_register),^FAIL  port register .* from pin tt_valid)
	$(call expect_failure,open_supply,$(call mutated_check,open_supply),^FAIL  .*VDDARRAY! is not on VDD)
	$(call expect_failure,wide_layers,$(call mutated_check,wide_layers),^FAIL  signal layers)
	$(call expect_failure,skipped_flop,$(call mutated_check,skipped_flop),^FAIL  (chains of|chains hold))
	$(call expect_failure,synchronizer_tail,$(call mutated_check,synchronizer_tail),^FAIL  chain 0 ends on the synchronizer stage)
	$(call expect_failure,apb_tail,$(call mutated_check,apb_tail),^FAIL  chain 0 ends on the apb_clk register)
	$(call expect_failure,removed_blockages,$(call mutated_check,removed_blockages),^FAIL  no blockage along the pin edge)
	$(call expect_failure,bypassed_latch,$(call mutated_check,bypassed_latch),^FAIL  .*without a lockup latch)
	$(call expect_failure,late_clock_leaf,$(call clock_report,$(BUILD_DIR)/7_cts.odb,estimated,$(BUILD_DIR)/cases/clock.rpt,$(CASES)/late_clock_leaf.tcl),FAIL skew [0-9.]+ ns over 0.6)
	$(call expect_failure,late_apb_leaf,$(call clock_report,$(BUILD_DIR)/7_cts.odb,estimated,$(BUILD_DIR)/cases/clock.rpt,$(CASES)/late_apb_leaf.tcl),^apb_clk +slow .*FAIL insertion [0-9.]+ ns over 2.7)
	@$(MAKE) --no-print-directory test-capture-masks

# clock tree, routing and hand-off
export FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_typ_1p20V_25C.lib)
ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/parasitics.tcl flow/supplies.tcl $(FUNC_SDC)

.PHONY: cts repair_timing global_route detailed_route fill eco route final gds views clock-report signoff

cts: $(STAMPS)/cts
repair_timing: $(STAMPS)/repair_timing
global_route: $(STAMPS)/global_route
detailed_route: $(STAMPS)/detailed_route
fill: $(STAMPS)/fill
eco: $(STAMPS)/eco
route: eco
final: $(STAMPS)/final
gds: $(STAMPS)/gds
views: $(STAMPS)/views

$(STAMPS)/cts: $(STAMPS)/detailed_place FORCE
	$(call stage,cts,$(BUILD_DIR)/6_detailed_place.odb flow/cts.tcl $(ROUTE_COMMON),TREE_OPTIONS='$(TREE_OPTIONS)' $(call place_and_route_allowing,flow/cts.tcl,placement power_grid clocked,$(TREE_MESSAGES)),$(BUILD_DIR)/7_cts.odb)

$(STAMPS)/repair_timing: $(STAMPS)/cts FORCE
	$(call stage,repair_timing,$(BUILD_DIR)/7_cts.odb flow/repair_timing.tcl $(ROUTE_COMMON),$(call place_and_route_allowing,flow/repair_timing.tcl,placement power_grid clocked,$(CORNER_MESSAGES)),$(BUILD_DIR)/8_repair_timing.odb)

$(STAMPS)/global_route: $(STAMPS)/repair_timing FORCE
	$(call stage,global_route,$(BUILD_DIR)/8_repair_timing.odb flow/global_route.tcl $(ROUTE_COMMON),$(call place_and_route_allowing,flow/global_route.tcl,placement power_grid clocked,$(CORNER_MESSAGES)),$(BUILD_DIR)/9_global_route.odb)

$(STAMPS)/detailed_route: $(STAMPS)/global_route FORCE
	$(call stage,detailed_route,$(BUILD_DIR)/9_global_route.odb flow/detailed_route.tcl $(ROUTE_COMMON),$(call place_and_route_allowing,flow/detailed_route.tcl,placement power_grid clocked routed,$(ROUTE_MESSAGES)),$(BUILD_DIR)/10_detailed_route.odb)

$(STAMPS)/fill: $(STAMPS)/detailed_route FORCE
	$(call stage,fill,$(BUILD_DIR)/10_detailed_route.odb flow/fill.tcl $(ROUTE_COMMON),$(call place_and_route_allowing,flow/fill.tcl,placement power_grid routed,$(ROUTE_MESSAGES)),$(BUILD_DIR)/11_fill.odb)

$(STAMPS)/eco: $(STAMPS)/fill FORCE
	$(call stage,eco,$(BUILD_DIR)/11_fill.odb flow/eco.tcl $(ROUTE_COMMON),$(call place_and_route_allowing,flow/eco.tcl,placement power_grid clocked routed route_violations antennas,$(ROUTE_MESSAGES)),$(BUILD_DIR)/12_eco.odb)

$(STAMPS)/final: $(STAMPS)/eco FORCE
	$(call stage,final,$(BUILD_DIR)/12_eco.odb flow/final.tcl $(ROUTE_COMMON),$(call place_and_route_allowing,flow/final.tcl,placement power_grid clocked routed route_violations antennas limits,$(ROUTE_MESSAGES)),$(BUILD_DIR)/final.def)

# gate-level simulations of the routed netlist
gate-scan gate-reset gate-checks: $(STAMPS)/final

# clock insertion and skew at both corners, behind the tree and on the routed design
test-checks: $(STAMPS)/cts
clock_report = CLOCK_DB=$(1) CLOCK_PARASITICS=$(2) CLOCK_REPORT=$(3) CLOCK_MUTATION=$(4) $(call place_and_route,flow/clock_report.tcl,)
clock-report: $(STAMPS)/cts
	@$(call clock_report,$(BUILD_DIR)/7_cts.odb,estimated,$(BUILD_DIR)/reports/clock_cts.rpt,) > $(LOGS)/clock_report_cts.log 2>&1 \
	  || { grep -E '^(FAIL|Error)|clock report' $(LOGS)/clock_report_cts.log; exit 1; }
	@cat $(BUILD_DIR)/reports/clock_cts.rpt
	@if [ -f $(BUILD_DIR)/final.odb ]; then \
	  $(call clock_report,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final_%s.spef,$(BUILD_DIR)/reports/clock_final.rpt,) > $(LOGS)/clock_report_final.log 2>&1 \
	    || { grep -E '^(FAIL|Error)|clock report' $(LOGS)/clock_report_final.log; exit 1; }; \
	  cat $(BUILD_DIR)/reports/clock_final.rpt; \
	fi

# levels, cells and stage delays of core_clk's tree to its earliest and latest flip-flop and to each
# SRAM clock pin (a report, not a check)
clock_levels = CLOCK_DB=$(1) CLOCK_PARASITICS=$(2) CLOCK_REPORT=$(3) $(call place_and_route,flow/clock_levels.tcl,)
.PHONY: clock-levels
clock-levels: $(STAMPS)/final
	@$(call clock_levels,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final_%s.spef,$(BUILD_DIR)/reports/clock_levels.rpt) > $(LOGS)/clock_levels.log 2>&1 \
	  || { grep -E '^Error|clock levels' $(LOGS)/clock_levels.log; exit 1; }
	@cat $(BUILD_DIR)/reports/clock_levels.rpt

# worst path of each group, setup at the slow corner and hold at the fast one, in both modes, on
# the routed design: one session a mode and corner, then one report
WORST_SESSIONS := func_slow func_fast shift_slow shift_fast
# words: database, parasitics with %s for the corner, report without .rpt, mutation
worst_paths = rm -f $(3).rpt $(foreach session,$(WORST_SESSIONS),$(3)_$(session).rpt); \
  for session in $(WORST_SESSIONS); do \
    WORST_DB=$(1) WORST_PARASITICS=$(2) WORST_MODE=$${session%_*} WORST_CORNER=$${session\#*_} WORST_REPORT=$(3)_$$session.rpt WORST_MUTATION=$(4) \
      $(call place_and_route,flow/worst_paths.tcl,) > $(3)_$$session.log 2>&1 \
      || { grep -E '^Error|worst paths' $(3)_$$session.log | tail -n 5; echo "worst paths: $$session failed, log in $(3)_$$session.log"; exit 1; }; \
  done; \
  cat $(foreach session,$(WORST_SESSIONS),$(3)_$(session).rpt) > $(3).rpt
WORST_PATHS_DB ?= $(BUILD_DIR)/final.odb
WORST_PATHS_PARASITICS ?= $(BUILD_DIR)/final_%s.spef
WORST_PATHS_OUT ?= $(BUILD_DIR)/worst_paths
WORST_PATHS_MUTATION ?=
.PHONY: worst-paths
worst-paths: $(STAMPS)/final
	@mkdir -p $(dir $(WORST_PATHS_OUT))
	@$(call worst_paths,$(WORST_PATHS_DB),$(WORST_PATHS_PARASITICS),$(WORST_PATHS_OUT),$(WORST_PATHS_MUTATION))
	@cat $(WORST_PATHS_OUT).rpt

# layout stream
PYTHON_EXE ?= python3
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
$(STAMPS)/gds: $(STAMPS)/final FORCE
	$(call stage,gds,$(BUILD_DIR)/final.def flow/gds.py,CELL_GDS='$(CELL_GDS)' $(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds,$(BUILD_DIR)/final.gds)

# hand-off views: abstract, timing view of each corner, constraints without input drivers
VIEWS := $(BUILD_DIR)/views
VIEW_SDC := $(VIEWS)/ppmrx.sdc
$(STAMPS)/views: $(STAMPS)/final FORCE
	@mkdir -p $(VIEWS)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEW_SDC)
	$(call stage,views,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final_slow.spef flow/views.tcl $(VIEW_SDC) $(FLOW_COMMON),for corner in slow typ fast; do VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) $(call place_and_route_allowing,flow/views.tcl,,$(VIEW_MESSAGES)) || exit 1; done,$(VIEWS)/ppmrx_fast.lib)
	@ls $(VIEWS)

# layout pictures for the README and the power grid
.PHONY: picture power-picture
picture: $(STAMPS)/final
	@$(PYTHON_EXE) flow/layout_image.py units $(BUILD_DIR)/final.def doc/ppmrx_layout.png 450 > $(LOGS)/picture.log 2>&1 || { tail -n 10 $(LOGS)/picture.log; exit 1; }
	@tail -n 3 $(LOGS)/picture.log

power-picture: $(STAMPS)/final
	@$(PYTHON_EXE) flow/layout_image.py power $(BUILD_DIR)/final.def doc/ppmrx_power_grid.png 600 > $(LOGS)/power_picture.log 2>&1 || { tail -n 10 $(LOGS)/power_picture.log; exit 1; }
	@tail -n 2 $(LOGS)/power_picture.log

# The four configurations through the GDS and the views, the sign-off command on each, then
# the project's own checks. A sign-off run takes about 6 GB and its DRC up to 4 GB more, and four
# side by side ran out of a 47 GB machine, so they run two at a time.
# Each part runs even after an earlier one fails, and the target fails if any did.
signoff:
	@$(MAKE) --no-print-directory gds views drift-gds drift-views metal-synth metal-gds metal-views fast-gds fast-views
	@failed=""; \
	( signoff run signoff/ppmrx.toml > $(BUILD)/signoff_ppmrx.log 2>&1; echo $$? > $(BUILD)/signoff_ppmrx.rc ) & \
	( signoff run signoff/ppmrx_drift.toml > $(BUILD)/signoff_ppmrx_drift.log 2>&1; echo $$? > $(BUILD)/signoff_ppmrx_drift.rc ) & \
	wait; \
	( signoff run signoff/ppmrx_metal.toml > $(BUILD)/signoff_ppmrx_metal.log 2>&1; echo $$? > $(BUILD)/signoff_ppmrx_metal.rc ) & \
	( signoff run signoff/ppmrx_fast.toml > $(BUILD)/signoff_ppmrx_fast.log 2>&1; echo $$? > $(BUILD)/signoff_ppmrx_fast.rc ) & \
	wait; \
	for name in ppmrx ppmrx_drift ppmrx_metal ppmrx_fast; do \
	  cat $(BUILD)/signoff_$$name.log; \
	  [ "$$(cat $(BUILD)/signoff_$$name.rc 2>/dev/null)" = 0 ] || failed="$$failed signoff-$$name"; \
	done; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory check-constraints || failed="$$failed check-constraints"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory test-checks || failed="$$failed test-checks"; \
	$(MAKE) --no-print-directory gate-scan || failed="$$failed gate-scan"; \
	$(MAKE) --no-print-directory gate-reset || failed="$$failed gate-reset"; \
	$(MAKE) --no-print-directory gate-checks || failed="$$failed gate-checks"; \
	$(MAKE) --no-print-directory capture-masks CAPTURE_MASKS_DB=$(BUILD_DIR)/final.odb || failed="$$failed capture-masks"; \
	$(MAKE) --no-print-directory read-registers || failed="$$failed read-registers"; \
	$(MAKE) --no-print-directory drift-size || failed="$$failed drift-size"; \
	$(MAKE) --no-print-directory drift-scripts || failed="$$failed drift-scripts"; \
	$(MAKE) --no-print-directory metal-scripts || failed="$$failed metal-scripts"; \
	$(MAKE) --no-print-directory fast-scripts || failed="$$failed fast-scripts"; \
	for target in macro-drc drift-macro-drc metal-macro-drc fast-macro-drc floorplan-macro-drc test-macro-drc steps-mutants test-steps-mutants; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# drift revision, built as an ECO on the base
include eco/drift.mk

# metal revision, a metal-only ECO of the base
include eco/metal.mk

# speed grade at 135 MHz, relaid as the drift revision is
include eco/fast.mk

# the stages of the relaid revisions, read once every revision has named its stamp folder
include flow/relaid.mk

# masks that differ between the base and the metal revision, and its picture
include flow/changed_masks.mk

# The kit's DRC decks beside the SRAMs, with the SRAMs' own layout, since sign-off's drc takes
# them as black boxes (flow/macro_drc.py): beside every SRAM edge of each configuration's GDS
# (about 20 minutes each), and between the SRAMs that stand less than 20 um apart as the
# floorplan places them; and on two bad inputs that it must refuse, two SRAMs stacked with no gap
# and the floorplan made with no gap (2 to 4 minutes each).
MACRO_DRC_THREADS ?= 8
STACKED_SRAM := RM_IHPSG13_2P_512x16_c2_bm_bist
# words: name, layout argument, work folder
define macro_drc
@mkdir -p $(LOGS)
@$(PYTHON_EXE) flow/macro_drc.py $(2) $(3) --threads $(MACRO_DRC_THREADS) > $(LOGS)/$(1).log 2>&1 \
  || { grep -E '^(macro drc|  )' $(LOGS)/$(1).log || tail -n 10 $(LOGS)/$(1).log; echo "$(1): failed, log in $(LOGS)/$(1).log"; exit 1; }
@grep -E '^(macro drc|  )' $(LOGS)/$(1).log
endef
.PHONY: macro-drc drift-macro-drc metal-macro-drc fast-macro-drc floorplan-macro-drc test-macro-drc
macro-drc: $(STAMPS)/gds
	$(call macro_drc,macro_drc,$(BUILD_DIR)/final.gds,$(BUILD)/macro_drc/base)
drift-macro-drc: $(DRIFT_STAMPS)/gds
	$(call macro_drc,drift_macro_drc,$(DRIFT_FLOW)/final.gds,$(BUILD)/macro_drc/drift)
metal-macro-drc: $(METAL_STAMPS)/gds
	$(call macro_drc,metal_macro_drc,$(METAL_FLOW)/final.gds,$(BUILD)/macro_drc/metal)
fast-macro-drc: $(FAST_STAMPS)/gds
	$(call macro_drc,fast_macro_drc,$(FAST_FLOW)/final.gds,$(BUILD)/macro_drc/fast)
floorplan-macro-drc: $(STAMPS)/floorplan
	$(call macro_drc,floorplan_macro_drc,--def $(BUILD_DIR)/1_floorplan.def --pairs,$(BUILD)/macro_drc/floorplan)
test-macro-drc: $(STAMPS)/synth
	@mkdir -p $(BUILD)/macro_drc/touching_floorplan $(LOGS)
	$(call expect_failure,touching_srams,$(PYTHON_EXE) flow/macro_drc.py $(BUILD)/macro_drc/touching --stack $(STACKED_SRAM) --gap 0 --threads $(MACRO_DRC_THREADS),^  NW.b: [0-9]+ at)
	@BUILD_DIR=$(BUILD)/macro_drc/touching_floorplan FLOW_SETTINGS=$(CASES)/touching_srams.tcl $(call place_and_route,flow/floorplan.tcl,) \
	  > $(LOGS)/touching_floorplan.log 2>&1 || { tail -n 10 $(LOGS)/touching_floorplan.log; echo "test-macro-drc: the floorplan with touching SRAMs was not made"; exit 1; }
	$(call expect_failure,touching_floorplan,$(PYTHON_EXE) flow/macro_drc.py $(BUILD)/macro_drc/touching_floorplan/drc --def $(BUILD)/macro_drc/touching_floorplan/1_floorplan.def --pairs --threads $(MACRO_DRC_THREADS),^  NW.b: [0-9]+ at)

# The bench on ppmrx built with OUTER_STEPS = 2, and mutants of the code that only that value
# builds (tools/steps_mutants.py); the copy without a mutant, run as the one mutant, must survive
# and so fail the script.
.PHONY: steps-mutants test-steps-mutants
steps-mutants:
	@mkdir -p $(LOGS)
	@python3 tools/steps_mutants.py --work $(BUILD)/outer_steps_2 > $(LOGS)/steps_mutants.log 2>&1 \
	  || { cat $(LOGS)/steps_mutants.log; exit 1; }
	@cat $(LOGS)/steps_mutants.log
test-steps-mutants:
	$(call expect_failure,unchanged_steps_copy,python3 tools/steps_mutants.py --work $(BUILD)/outer_steps_2_unchanged --unchanged,^steps mutants: FAIL. survived: unchanged)
