# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# words: netlist, stages folder, constraints, sources
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# place and route: every name in the constraints must match, and each stage ends by its own checks
PNR := laypnr
# words: stage script, checks
place_and_route = STAGE_SCRIPT=$(1) PNR_CHECKS='$(2)' $(PNR) --no-guess -exit tools/stage.tcl

# equivalence
EQUIV_SCRIPT := tools/equivalence.sh
# words: work folder, netlist, stages folder, sources
equivalence = $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4)

# messages by which the router refuses the bad inputs of test-checks
MESSAGE_UNMATCHED := STA-0366
MESSAGE_UNTIMED := STA-9764
MESSAGE_MACRO_OUTSIDE := MPL-0034

# commands that must be installed
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# Options of the tree builder beyond OpenROAD's: a bound on skew, which it would otherwise spend
# on timing, and pin latencies built in as skew (the SRAM clock lead).
TREE_OPTIONS := -max_skew 0.15 -latency_as_skew
# Options of the repair on global routes beyond OpenROAD's, for the drift revision: it changes
# only the cells of failing paths, where by default it sizes cells across the design for area,
# which moves cells that the router then routes again.
DRIFT_ROUTE_REPAIR := -few_cells
# With both corners loaded the end-of-run checks name no corner and take the slow one. The
# flow's own reports name each corner.
CORNER_MESSAGES := STA-1556
# The router names the LEF rules that it does not check (preferred enclosure, metal density,
# current density) as errors. Density belongs to the sign-off decks.
ROUTE_MESSAGES := DRT-9890,$(CORNER_MESSAGES)
# The timing view leaves out the exceptions that end on a clock (the bounds and hold false paths
# of the crossings between core_clk and apb_clk), and says so as an error.
VIEW_MESSAGES := LPN-0006,$(ROUTE_MESSAGES)
# The builder reports the pin latencies that it has built in as an error.
TREE_MESSAGES := CTS-9357,$(CORNER_MESSAGES)
# words: stage script, checks, messages that may pass
place_and_route_allowing = STAGE_SCRIPT=$(1) PNR_CHECKS='$(2)' $(PNR) --no-guess --allow $(3) -exit tools/stage.tcl
