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
