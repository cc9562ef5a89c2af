# Flops that capture data from the other clock tree in scan capture, held to doc/capture_masks.txt
# (doc/capture_masks_drift.txt for the drift revision).
# CAPTURE_MASKS_DB may name the routed database (final.odb) instead.
CAPTURE_MASKS_DB ?= $(BUILD_DIR)/5_scan_stitch.odb
CAPTURE_MASKS_SDC ?= constraints/capture_trees.sdc
CAPTURE_MASKS_OUT ?= $(BUILD_DIR)/reports
CAPTURE_MASKS_LOGS ?= $(LOGS)
CAPTURE_MASKS_LIST ?= doc/capture_masks.txt
CAPTURE_MASKS_CASES := tests/cases/layout
# words: list, report, update
capture_masks = MASKS_DB=$(CAPTURE_MASKS_DB) MASKS_SDC=$(CAPTURE_MASKS_SDC) MASKS_LIST=$(1) MASKS_REPORT=$(2) \
  MASKS_UPDATE=$(3) $(call place_and_route,flow/capture_masks.tcl,)
# A run that stops before its verdict still ends on a FAIL line.
# words: log
capture_masks_failed = { grep -E '^(FAIL|\[ERROR|Error)' $(1); grep -q '^FAIL' $(1) || echo "FAIL  capture masks: the run stopped, log in $(1)"; exit 1; }

.PHONY: capture-masks capture-masks-update test-capture-masks

capture-masks:
	@mkdir -p $(CAPTURE_MASKS_OUT) $(CAPTURE_MASKS_LOGS)
	@$(call capture_masks,$(CAPTURE_MASKS_LIST),$(CAPTURE_MASKS_OUT)/capture_masks.rpt,0) > $(CAPTURE_MASKS_LOGS)/capture_masks.log 2>&1 \
	  || $(call capture_masks_failed,$(CAPTURE_MASKS_LOGS)/capture_masks.log)
	@grep -E '^capture masks:' $(CAPTURE_MASKS_LOGS)/capture_masks.log

capture-masks-update:
	@mkdir -p $(CAPTURE_MASKS_OUT) $(CAPTURE_MASKS_LOGS)
	@$(call capture_masks,$(CAPTURE_MASKS_LIST),$(CAPTURE_MASKS_OUT)/capture_masks.rpt,1) > $(CAPTURE_MASKS_LOGS)/capture_masks.log 2>&1 \
	  || $(call capture_masks_failed,$(CAPTURE_MASKS_LOGS)/capture_masks.log)
	@grep -E '^capture masks:' $(CAPTURE_MASKS_LOGS)/capture_masks.log

# bad input: the committed list less one register
test-capture-masks:
	@mkdir -p $(CAPTURE_MASKS_OUT) $(CAPTURE_MASKS_LOGS)
	@log=$(CAPTURE_MASKS_LOGS)/case_capture_masks_missing.log; \
	if $(call capture_masks,$(CAPTURE_MASKS_CASES)/capture_masks_missing.txt,$(CAPTURE_MASKS_OUT)/capture_masks_missing.rpt,0) > $$log 2>&1; then \
	  echo "capture_masks_missing: a bad input passed"; exit 1; \
	fi; \
	if grep -q -E '^FAIL  .* lacks register u_registers.read_identifier' $$log; then \
	  echo "capture_masks_missing: refused, $$(grep -m1 -E '^FAIL  .* lacks register' $$log)"; \
	else tail -n 5 $$log; echo "capture_masks_missing: failed without the expected message"; exit 1; fi
