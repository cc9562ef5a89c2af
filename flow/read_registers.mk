# Registers that capture SRAM read data, each within the settings' bound of its read data pin, on
# a routed database. READ_REGISTERS_DB may name another .odb or a DEF.
READ_REGISTERS_DB ?= $(BUILD_DIR)/final.odb
READ_REGISTERS_OUT ?= $(BUILD_DIR)/reports
READ_REGISTERS_LOGS ?= $(LOGS)
# words: database, report, mutation
read_registers = READ_DB=$(1) READ_REPORT=$(2) READ_MUTATION=$(3) $(call place_and_route,flow/check_read_registers.tcl,)
# The table, the ten farthest registers and the verdict; a run that stops before its verdict
# still ends on a FAIL line.
# words: report, log
read_registers_failed = { if [ -f $(1) ]; then \
    grep -v '^FAIL' $(1) | sed '$$d'; grep '^FAIL' $(1) | head -n 10; \
    echo "$$(grep -c '^FAIL' $(1)) FAIL lines in $(1)"; tail -n 1 $(1); \
  else grep -E '^(\[ERROR|Error)' $(2); echo "FAIL  read registers: the run stopped, log in $(2)"; fi; exit 1; }

.PHONY: check-read-registers drift-check-read-registers test-read-registers read-registers

check-read-registers: $(if $(filter $(BUILD_DIR)/final.odb,$(READ_REGISTERS_DB)),$(STAMPS)/final)
	@mkdir -p $(READ_REGISTERS_OUT) $(READ_REGISTERS_LOGS)
	@rm -f $(READ_REGISTERS_OUT)/read_registers.rpt
	@$(call read_registers,$(READ_REGISTERS_DB),$(READ_REGISTERS_OUT)/read_registers.rpt,) > $(READ_REGISTERS_LOGS)/check_read_registers.log 2>&1 \
	  || $(call read_registers_failed,$(READ_REGISTERS_OUT)/read_registers.rpt,$(READ_REGISTERS_LOGS)/check_read_registers.log)
	@cat $(READ_REGISTERS_OUT)/read_registers.rpt

# The drift stages are defined in eco/drift.mk, which is read after this file, so the routed
# drift database is brought up to date through its target.
drift-check-read-registers:
	@$(MAKE) --no-print-directory drift-final
	@$(MAKE) --no-print-directory check-read-registers READ_REGISTERS_DB=$(DRIFT_FLOW)/final.odb \
	  READ_REGISTERS_OUT=$(DRIFT_FLOW)/reports READ_REGISTERS_LOGS=$(DRIFT_LOGS)

# Bad input: every read register moved onto its pin, then bank1's A_DOUT[0] register 60 um away.
# The first move alone must pass, so the case holds on any routed base.
READ_REGISTERS_FAR := ^read registers: 1 of [0-9]+ farther than [0-9.]+ um from their pins, farthest u_messages\.u_bank1\.read_data\[0\][^ ]* at 60\.00 um
test-read-registers: $(STAMPS)/final
	@mkdir -p $(BUILD_DIR)/cases $(LOGS)
	@$(call read_registers,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/cases/read_registers_near.rpt,$(CASES)/near_read_registers.tcl) \
	  > $(LOGS)/case_near_read_registers.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(LOGS)/case_near_read_registers.log | head -n 5; echo "near_read_registers: a good input failed"; exit 1; }
	@echo "near_read_registers: passed, $$(tail -n 1 $(BUILD_DIR)/cases/read_registers_near.rpt)"
	$(call expect_failure,far_read_register,$(call read_registers,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/cases/read_registers_far.rpt,$(CASES)/far_read_register.tcl),$(READ_REGISTERS_FAR))

# both revisions and the test, each run even after another fails
read-registers:
	@failed=""; \
	for target in check-read-registers drift-check-read-registers test-read-registers; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "read register checks: failed:$$failed"; exit 1; fi; \
	echo "read register checks: every one passed"
