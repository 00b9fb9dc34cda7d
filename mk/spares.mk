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

# Clock-pin slew at TT of a saved stage against the clock check's 60 ps
SLEW_STAGE ?= cts
SLEW_LIMIT ?= 60

clock_slew = echo "$(1): clock-pin slew at TT after $(SLEW_STAGE)" && cd $(2) && \
  env $(3) SLEW_STAGE=$(SLEW_STAGE) SLEW_LIMIT=$(SLEW_LIMIT) $(PNR) $(ROOT)/scripts/clock_pin_slew.tcl 2>&1 \
  | tee $(2)/logs/clock_slew_$(SLEW_STAGE).log | { grep -E '^flow:|Error|ERROR' || true; } ; \
  python3 $(ROOT)/scripts/check_log.py --stage clock_slew --status $${PIPESTATUS[0]} $(PNR_LOG_CHECKS) $(2)/logs/clock_slew_$(SLEW_STAGE).log

.PHONY: egress-clock-slew
egress-clock-slew: $(EGRESS_BUILD)/$(SLEW_STAGE).odb
	@$(call clock_slew,egress,$(EGRESS_BUILD),$(EGRESS_ENV))
