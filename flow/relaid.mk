# Stages of a revision whose standard cells are synthesized, placed, clocked and routed again in
# the base's routed floorplan: outline, pins, macros and the power grid come from the base's
# database, and the later stages are the base's own scripts under the revision's settings.
#
# A revision names its stamp folder in RELAID_STAMPS and sets, for the targets in that folder,
# private values of R_FLOW, R_NETLIST, R_SYNTH, R_RTL, R_SDC, R_SETTINGS, R_BASE_DB, R_ENV and
# R_ROUTE_REPAIR, then adds the source stage and the base stage that its restart waits for.

relaid = $(foreach stamps,$(RELAID_STAMPS),$(stamps)/$(1))
relaid_route_common = $(FLOW_COMMON) flow/corners.tcl flow/parasitics.tcl flow/supplies.tcl $(R_SDC) $(R_SETTINGS)

$(call relaid,synth): %/synth: %/source FORCE
	@mkdir -p $(R_SYNTH)
	$(call stage,synth,$(R_RTL) $(R_SDC) $(SYNTH_SCRIPT),$(call synthesize,$(R_NETLIST),$(R_SYNTH)/stages,$(R_SDC),$(R_RTL)),$(R_NETLIST))
	@grep -E '^synthesis:' $(LOGS)/synth.log

# floorplan and grid from the base; the scan swap runs between them, as in the base
$(call relaid,restart): %/restart: %/synth FORCE
	$(call stage,restart,$(R_NETLIST) $(R_BASE_DB) flow/eco_restart.tcl flow/supplies.tcl $(R_SDC) $(FLOW_COMMON) $(R_SETTINGS),ECO_BASE_DB=$(R_BASE_DB) $(R_ENV) $(call place_and_route,flow/eco_restart.tcl,power_grid),$(R_FLOW)/1_floorplan.odb)

$(call relaid,scan_swap): %/scan_swap: %/restart FORCE
	$(call stage,scan_swap,$(R_FLOW)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) $(R_SETTINGS),$(R_ENV) $(call place_and_route,flow/scan_swap.tcl,),$(R_FLOW)/2_scan_swap.odb)

$(call relaid,grid): %/grid: %/scan_swap FORCE
	$(call stage,grid,$(R_FLOW)/2_scan_swap.odb flow/eco_grid.tcl flow/supplies.tcl $(FLOW_COMMON) $(R_SETTINGS),$(R_ENV) $(call place_and_route,flow/eco_grid.tcl,power_grid),$(R_FLOW)/3_pdn.odb)

# placement
# The base's global placement, then a legal site for each time-tagger port register near its pin
# (flow/eco_port_registers.tcl), which the drift revision's six extra registers need.
$(call relaid,global_place): %/global_place: %/grid FORCE
	$(call stage,global_place,$(R_FLOW)/3_pdn.odb flow/global_place.tcl flow/unit_cells.py flow/area_classes.py flow/eco_port_registers.tcl $(R_SDC) $(FLOW_COMMON) $(R_SETTINGS),$(R_ENV) $(call place_and_route,flow/global_place.tcl,clocked) && $(R_ENV) $(call place_and_route,flow/eco_port_registers.tcl,),$(R_FLOW)/4_global_place.odb)

$(call relaid,scan_stitch): %/scan_stitch: %/global_place FORCE
	$(call stage,scan_stitch,$(R_FLOW)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(R_SETTINGS),$(R_ENV) $(call place_and_route,flow/scan_stitch.tcl,),$(R_FLOW)/5_scan_stitch.odb)

$(call relaid,detailed_place): %/detailed_place: %/scan_stitch FORCE
	$(call stage,detailed_place,$(R_FLOW)/5_scan_stitch.odb flow/detailed_place.tcl flow/spare_cells.tcl flow/share_ties.tcl flow/supplies.tcl $(R_SDC) $(FLOW_COMMON) $(R_SETTINGS),$(R_ENV) $(call place_and_route,flow/detailed_place.tcl,placement power_grid clocked),$(R_FLOW)/6_detailed_place.odb)

# clock tree and routing
$(call relaid,cts): %/cts: %/detailed_place FORCE
	$(call stage,cts,$(R_FLOW)/6_detailed_place.odb flow/cts.tcl $(relaid_route_common),$(R_ENV) TREE_OPTIONS='$(TREE_OPTIONS)' $(call place_and_route_allowing,flow/cts.tcl,placement power_grid clocked,$(TREE_MESSAGES)),$(R_FLOW)/7_cts.odb)

$(call relaid,repair_timing): %/repair_timing: %/cts FORCE
	$(call stage,repair_timing,$(R_FLOW)/7_cts.odb flow/repair_timing.tcl $(relaid_route_common),$(R_ENV) $(call place_and_route_allowing,flow/repair_timing.tcl,placement power_grid clocked,$(CORNER_MESSAGES)),$(R_FLOW)/8_repair_timing.odb)

$(call relaid,global_route): %/global_route: %/repair_timing FORCE
	$(call stage,global_route,$(R_FLOW)/8_repair_timing.odb flow/global_route.tcl $(relaid_route_common),$(R_ENV) ROUTE_REPAIR_OPTIONS='$(R_ROUTE_REPAIR)' $(call place_and_route_allowing,flow/global_route.tcl,placement power_grid clocked,$(CORNER_MESSAGES)),$(R_FLOW)/9_global_route.odb)

$(call relaid,detailed_route): %/detailed_route: %/global_route FORCE
	$(call stage,detailed_route,$(R_FLOW)/9_global_route.odb flow/detailed_route.tcl $(relaid_route_common),$(R_ENV) $(call place_and_route_allowing,flow/detailed_route.tcl,placement power_grid clocked routed,$(ROUTE_MESSAGES)),$(R_FLOW)/10_detailed_route.odb)

$(call relaid,fill): %/fill: %/detailed_route FORCE
	$(call stage,fill,$(R_FLOW)/10_detailed_route.odb flow/fill.tcl $(relaid_route_common),$(R_ENV) $(call place_and_route_allowing,flow/fill.tcl,placement power_grid routed,$(ROUTE_MESSAGES)),$(R_FLOW)/11_fill.odb)

$(call relaid,eco): %/eco: %/fill FORCE
	$(call stage,eco,$(R_FLOW)/11_fill.odb flow/eco.tcl $(relaid_route_common),$(R_ENV) $(call place_and_route_allowing,flow/eco.tcl,placement power_grid clocked routed route_violations antennas,$(ROUTE_MESSAGES)),$(R_FLOW)/12_eco.odb)

$(call relaid,final): %/final: %/eco FORCE
	$(call stage,final,$(R_FLOW)/12_eco.odb flow/final.tcl $(relaid_route_common),$(R_ENV) $(call place_and_route_allowing,flow/final.tcl,placement power_grid clocked routed route_violations antennas limits,$(ROUTE_MESSAGES)),$(R_FLOW)/final.def)

# layout stream and hand-off views
$(call relaid,gds): %/gds: %/final FORCE
	$(call stage,gds,$(R_FLOW)/final.def flow/gds.py,CELL_GDS='$(CELL_GDS)' $(PYTHON_EXE) flow/gds.py $(R_FLOW)/final.def $(R_FLOW)/final.gds,$(R_FLOW)/final.gds)

# The views' constraints leave out the input drivers, which name the slow library.
$(call relaid,views): %/views: %/final FORCE
	@mkdir -p $(R_FLOW)/views
	@grep -v '^set_driving_cell' $(R_SDC) > $(R_FLOW)/views/ppmrx.sdc
	$(call stage,views,$(R_FLOW)/final.odb $(R_FLOW)/final_slow.spef flow/views.tcl $(R_FLOW)/views/ppmrx.sdc $(FLOW_COMMON) $(R_SETTINGS),for corner in slow typ fast; do $(R_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(R_FLOW)/views/ppmrx.sdc $(call place_and_route_allowing,flow/views.tcl,,$(VIEW_MESSAGES)) || exit 1; done,$(R_FLOW)/views/ppmrx_fast.lib)
	@ls $(R_FLOW)/views
