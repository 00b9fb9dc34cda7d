# Spare cells: the stage check seen failing

# Run the flow's spare check on the partition's final layout, then on it with one spare removed
.PHONY: spare-check-bad
spare-check-bad: $(EGRESS_BUILD)/final.odb
	@mkdir -p $(BUILD)/spare_check_bad
	@cd $(BUILD)/spare_check_bad && env $(EGRESS_ENV) BUILD_DIR=$(BUILD)/spare_check_bad \
	  SPARE_DB=$(EGRESS_BUILD)/final.odb SPARE_RECORD=$(EGRESS_BUILD)/spares.tsv \
	  $(PNR) $(ROOT)/scripts/spare_check_bad.tcl > $(BUILD)/spare_check_bad/check.log 2>&1 ; \
	  status=$$? ; grep -E '^(flow|spare_check_bad):' $(BUILD)/spare_check_bad/check.log ; \
	  [ $$status -eq 0 ] && grep -q '^spare_check_bad: PASS' $(BUILD)/spare_check_bad/check.log
