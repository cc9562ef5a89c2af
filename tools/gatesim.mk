# gate-level simulation of the routed netlist
SIM := poppy
GATE_NETLIST := $(BUILD_DIR)/final.v
GATESIM_DIR := $(BUILD)/gatesim
GATESIM_CASES := $(BUILD)/gatesim-cases
GATESIM_SEED ?= 1
GATESIM_THREADS := 4

# The kit's models are read in place. FUNCTIONAL selects the SRAMs' untimed models, and
# -nospecify takes the cells' zero delays and checks out, so every flop starts unknown.
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(SRAMS),$(SRAM_MODELS)/$(sram).v)

# words: folder, top, netlist, testbench, plusargs
gate_sim = printf '%s\n' -nospecify +define+FUNCTIONAL $(GATE_MODELS) $(3) $(4) > $(1)/$(2).f && \
  $(SIM) sim -f $(1)/$(2).f --top $(2) --seed $(GATESIM_SEED) --threads $(GATESIM_THREADS) $(5)
scan_flops = +scan_flops=$$(grep -c -E '^ *sg13g2_sdf' $(1))
scan_sim = $(call gate_sim,$(1),scan_shift_tb,$(2),tb/scan_shift_tb.sv,$(call scan_flops,$(2)))
reset_sim = $(call gate_sim,$(1),reset_x_tb,$(2),tb/reset_x_tb.sv,)

# words: name, command, log, line that reports the result
define gate_run
@mkdir -p $(GATESIM_DIR)
@start=$$(date +%s); \
( $(2) ) > $(3) 2>&1 || { tail -n 20 $(3); echo "$(1): failed, log in $(3)"; exit 1; }; \
grep -q -E '$(4): PASS' $(3) || { tail -n 20 $(3); echo "$(1): no pass line, log in $(3)"; exit 1; }; \
grep -E '^(chain|$(4)|[a-z_]+: unknown)' $(3); \
echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: gate-scan gate-reset gate-checks

gate-scan: $(GATE_NETLIST)
	$(call gate_run,gate-scan,$(call scan_sim,$(GATESIM_DIR),$(GATE_NETLIST)),$(GATESIM_DIR)/scan.log,scan shift)

gate-reset: $(GATE_NETLIST)
	$(call gate_run,gate-reset,$(call reset_sim,$(GATESIM_DIR),$(GATE_NETLIST)),$(GATESIM_DIR)/reset.log,reset)

# Each case runs a simulation on a copy of the netlist with one fault, which it must refuse with
# its own message.
# words: case, fault, simulation, expected message
define gate_refusal
@mkdir -p $(GATESIM_CASES)/$(1)
@python3 tools/gatesim_mutate.py $(GATE_NETLIST) $(GATESIM_CASES)/$(1)/netlist.v $(2) > $(GATESIM_CASES)/$(1).log 2>&1 \
  || { cat $(GATESIM_CASES)/$(1).log; echo "$(1): the fault could not be made"; exit 1; }
@if ( $(call $(3),$(GATESIM_CASES)/$(1),$(GATESIM_CASES)/$(1)/netlist.v) ) >> $(GATESIM_CASES)/$(1).log 2>&1; then \
  echo "$(1): a bad netlist passed"; exit 1; fi; \
if grep -q -E '$(4)' $(GATESIM_CASES)/$(1).log; then \
  echo "$(1): refused, $$(grep -m1 -E '$(4)' $(GATESIM_CASES)/$(1).log | sed 's/^ERROR: [^ ]* //')"; \
else tail -n 5 $(GATESIM_CASES)/$(1).log; echo "$(1): failed without the expected message"; exit 1; fi
endef

gate-checks: $(GATE_NETLIST)
	$(call gate_refusal,swapped_scan_inputs,swap-scan-inputs 2 5,scan_sim,chain 2: FAIL. scan_out\[2\] follows scan_in\[5\])
	$(call gate_refusal,skipped_scan_flop,skip-scan-flop,scan_sim,scan shift: FAIL. the chains hold [0-9]+ flops)
	$(call gate_refusal,open_scan_link,open-scan-link,scan_sim,chain [0-7]: FAIL. scan_out\[[0-7]\] follows scan_in\[[0-7]\] at no delay)
	$(call gate_refusal,unreset_dec_last,release-reset dec_last,reset_sim,dec_last is unknown)
