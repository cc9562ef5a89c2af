# Layers on which the metal revision's stream differs from the base's: only metal and via layers
# may. CHANGED_MASKS_REVISION and CHANGED_MASKS_OUT may name another stream and report folder.
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CHANGED_MASKS_REVISION ?= $(METAL_FLOW)/final.gds
CHANGED_MASKS_OUT ?= $(METAL_FLOW)/reports
# words: base GDS, revision GDS
changed_masks = KIT_LAYERS=$(KIT_LAYERS) $(PYTHON_EXE) flow/changed_masks.py $(1) $(2)

.PHONY: changed-masks test-changed-masks metal-picture

# A run that stops before its verdict still ends on a FAIL line.
changed-masks: $(STAMPS)/gds $(METAL_STAMPS)/gds
	@mkdir -p $(CHANGED_MASKS_OUT)
	@report=$(CHANGED_MASKS_OUT)/changed_masks.rpt; \
	if ! $(call changed_masks,$(BUILD_DIR)/final.gds,$(CHANGED_MASKS_REVISION)) > $$report 2>&1; then \
	  grep -q '^FAIL' $$report || { tail -n 5 $$report; echo "FAIL  changed masks: the run stopped, report in $$report" >> $$report; }; \
	  grep -E ' differs |^FAIL' $$report; exit 1; \
	fi; \
	grep -E ' differs ' $$report; tail -n 1 $$report

# Bad input: the base stream with one Activ shape moved 0.5 um. The same move of a Metal2 shape
# must pass and be reported.
# words: case, layer/datatype
moved_shape = $(PYTHON_EXE) $(CASES)/moved_shape.py $(BUILD_DIR)/final.gds $(BUILD_DIR)/cases/moved_$(1).gds $(2) > $(LOGS)/moved_$(1).log 2>&1 \
  || { cat $(LOGS)/moved_$(1).log; exit 1; }
test-changed-masks: $(STAMPS)/gds
	@mkdir -p $(BUILD_DIR)/cases $(LOGS)
	@$(call moved_shape,metal2,10/0)
	@$(call changed_masks,$(BUILD_DIR)/final.gds,$(BUILD_DIR)/cases/moved_metal2.gds) > $(LOGS)/case_moved_metal2.log 2>&1 \
	  && grep -q -x 'changed masks: only metal and via layers differ (Metal2.drawing)' $(LOGS)/case_moved_metal2.log \
	  || { tail -n 5 $(LOGS)/case_moved_metal2.log; echo "moved_metal2: a good input failed"; exit 1; }
	@echo "moved_metal2: passed, $$(tail -n 1 $(LOGS)/case_moved_metal2.log)"
	@$(call moved_shape,activ,1/0)
	$(call expect_failure,moved_activ,$(call changed_masks,$(BUILD_DIR)/final.gds,$(BUILD_DIR)/cases/moved_activ.gds),^FAIL  changed masks: not only metal and via layers differ \(Activ.drawing 1/0\))
	@rm -f $(BUILD_DIR)/cases/moved_metal2.gds $(BUILD_DIR)/cases/moved_activ.gds

# The metal revision over the units picture, with the spare cells it uses and its new wires in a
# colour of their own.
metal-picture: $(STAMPS)/final $(METAL_STAMPS)/final
	@mkdir -p $(METAL_LOGS)
	@$(PYTHON_EXE) flow/layout_image.py metal $(METAL_FLOW)/final.def doc/ppmrx_metal_layout.png 450 $(BUILD_DIR)/final.def \
	  > $(METAL_LOGS)/picture.log 2>&1 || { tail -n 10 $(METAL_LOGS)/picture.log; exit 1; }
	@tail -n 2 $(METAL_LOGS)/picture.log
