# Storm power: the breakdown of each signed-off level, and the flow's own estimate of a saved stage

POWER_PYTHON := python3
POWER_BREAKDOWN = $(POWER_PYTHON) $(ROOT)/scripts/power_breakdown.py

# Storm activity of each level, from the project's own run of the storm on its synthesized netlist
POWER_ACTIVITY_EGRESS ?= $(ACTIVITY_BUILD)/mre_egress.activity
POWER_ACTIVITY_TOP    ?= $(ACTIVITY_BUILD)/hoopoe_mre.activity

.PHONY: power-breakdown stage-power

# Breakdown of the sign-off power of each level by the classes of cell-count
power-breakdown:
	@mkdir -p $(BUILD)/power_breakdown$(GRADE_SUFFIX)
	@status=0 ; \
	$(POWER_BREAKDOWN) --level mre_egress --out $(BUILD)/power_breakdown$(GRADE_SUFFIX)/mre_egress.txt --power $(BUILD)/signoff/$(EGRESS_LEVEL)/power/instances.tsv \
	  --def $(BUILD)/signoff/$(EGRESS_LEVEL)/layout/final.def --netlist $(BUILD)/$(EGRESS_LEVEL)/synth.v \
	  --limits $(ROOT)/signoff/$(EGRESS_LEVEL).limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(EGRESS_MACRO_LEFS) || status=1 ; \
	$(POWER_BREAKDOWN) --level hoopoe_mre --out $(BUILD)/power_breakdown$(GRADE_SUFFIX)/hoopoe_mre.txt --power $(BUILD)/signoff/$(TOP_LEVEL)/power/instances.tsv \
	  --def $(BUILD)/signoff/$(TOP_LEVEL)/layout/final.def --netlist $(TOP_BUILD)/synth.v \
	  --limits $(ROOT)/signoff/$(TOP_LEVEL).limits.toml --partition-report $(BUILD)/signoff/$(EGRESS_LEVEL)/report.json \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) || status=1 ; \
	exit $$status

# The flow's own storm power of one saved stage: LEVEL=egress or top, STAGE=place, cts, route or final.
# POWER_BUILD names another folder that holds the stage, which then also takes the reports.
LEVEL ?= egress
STAGE ?= cts
stage_power_env = $(if $(filter top,$(LEVEL)),$(TOP_ENV),$(EGRESS_ENV))
stage_power_build = $(or $(POWER_BUILD),$(if $(filter top,$(LEVEL)),$(TOP_BUILD),$(EGRESS_BUILD)))
stage_power_activity = $(if $(filter top,$(LEVEL)),$(POWER_ACTIVITY_TOP),$(POWER_ACTIVITY_EGRESS))

stage-power:
	@test -f $(stage_power_activity) || { echo "stage-power: FAIL, no activity file $(stage_power_activity) (make storm-activity)"; exit 1; }
	@mkdir -p $(stage_power_build)/logs $(stage_power_build)/reports
	@cd $(stage_power_build) && env $(stage_power_env) BUILD_DIR=$(stage_power_build) FLOW_ROOT=$(ROOT) POWER_STAGE=$(STAGE) POWER_ACTIVITY=$(stage_power_activity) \
	  POWER_OUT=$(stage_power_build)/reports/$(STAGE).power $(PNR) $(ROOT)/flow/common/stage_power.tcl 2>&1 \
	  | tee $(stage_power_build)/logs/power_$(STAGE).log | { grep -E '^flow:|Error|ERROR' || true; } ; \
	  python3 $(ROOT)/scripts/check_log.py --stage power --status $${PIPESTATUS[0]} $(PNR_LOG_CHECKS) $(stage_power_build)/logs/power_$(STAGE).log

# Show the breakdown failing on a missing report, on a cut report line and on a cell that no class takes,
# and the stage estimate failing on an activity line that it cannot parse and on a clock gate without
# its own activity
POWER_BAD := $(BUILD)/power_bad
POWER_BAD_LOG = $(or $(POWER_BUILD),$(EGRESS_BUILD))/logs/power_final.log
power_bad_run = $(POWER_BREAKDOWN) --level mre_egress --out $(BUILD)/power_breakdown$(GRADE_SUFFIX)/mre_egress.txt --power $(1) --def $(2) --netlist $(EGRESS_BUILD)/synth.v \
  --limits $(ROOT)/signoff/$(EGRESS_LEVEL).limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(EGRESS_MACRO_LEFS)
power_bad_expect = { $(call power_bad_run,$(2),$(3)) > $(POWER_BAD)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(4)' $(POWER_BAD)/$(1).log; then \
  echo "power-breakdown-bad: $(1) failed as expected: $$(grep FAIL $(POWER_BAD)/$(1).log | head -1)"; \
  else echo "power-breakdown-bad: $(1) did not fail on '$(4)' (exit $$status); see $(POWER_BAD)/$(1).log"; failed=1; fi; }
stage_bad_expect = { $(MAKE) --no-print-directory stage-power LEVEL=egress STAGE=final POWER_ACTIVITY_EGRESS=$(POWER_BAD)/$(1).txt \
  > $(POWER_BAD)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q 'flow: FAIL $(2)' $(POWER_BAD_LOG); then \
  echo "power-breakdown-bad: stage_power $(1) failed as expected: $$(grep -m1 'flow: FAIL' $(POWER_BAD_LOG))"; \
  else echo "power-breakdown-bad: stage_power $(1) did not fail on '$(2)' (exit $$status)"; failed=1; fi; }

.PHONY: power-breakdown-bad
power-breakdown-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@{ cat $(BUILD)/signoff/$(EGRESS_LEVEL)/power/instances.tsv; printf 'hold1\tBUFx2_ASAP7_75t_R\t0.0\n'; } > $(POWER_BAD)/short_line.tsv
	@cell=$$(grep -m1 -oE '^ *- _[0-9]+_ ' $(BUILD)/signoff/$(EGRESS_LEVEL)/layout/final.def | awk '{print $$2}'); \
	  sed -E "s/([ (])$$cell([ )])/\1mystery_cell\2/g" $(BUILD)/signoff/$(EGRESS_LEVEL)/layout/final.def > $(POWER_BAD)/unknown.def
	@sed -e '20s/\t/ /' $(POWER_ACTIVITY_EGRESS) > $(POWER_BAD)/unparsed.txt
	@grep -v -P '\tGCLK\t' $(POWER_ACTIVITY_EGRESS) > $(POWER_BAD)/ungated.txt
	@failed=0; \
	$(call power_bad_expect,missing,$(POWER_BAD)/none.tsv,$(BUILD)/signoff/$(EGRESS_LEVEL)/layout/final.def,cannot read the power report); \
	$(call power_bad_expect,short_line,$(POWER_BAD)/short_line.tsv,$(BUILD)/signoff/$(EGRESS_LEVEL)/layout/final.def,unparsed line); \
	$(call power_bad_expect,unknown_cell,$(BUILD)/signoff/$(EGRESS_LEVEL)/power/instances.tsv,$(POWER_BAD)/unknown.def,neither synthesized nor named); \
	$(call stage_bad_expect,unparsed,unparsed activity line); \
	$(call stage_bad_expect,ungated,[0-9]* gated clock pins have no activity); \
	exit $$failed

# Storm power of each clock-gated group after sign-off: the group's flops, gates and the tree cells
# behind them, against the group's flops before the gates. Before is release 1.2's power by instance
# where GATING_BEFORE_EGRESS or GATING_BEFORE_TOP names it (the flow's estimate of a release 1.2
# build, JSON), else each gated flop at the mean of the level's free flops.
SAVINGS_BUILD := $(BUILD)/gating_savings
GATING_BEFORE_EGRESS ?=
GATING_BEFORE_TOP ?=
gating_before = $(if $(1),--before $(1),--before-free-flops)

.PHONY: gating-savings
gating-savings:
	@mkdir -p $(SAVINGS_BUILD)
	@cd $(SAVINGS_BUILD) && GATE_DB=$(EGRESS_BUILD)/final.odb GATE_OUT=$(SAVINGS_BUILD)/mre_egress.cones.tsv \
	  $(PNR) $(ROOT)/scripts/gate_cones.tcl > $(SAVINGS_BUILD)/cones_egress.log 2>&1 || { cat $(SAVINGS_BUILD)/cones_egress.log; exit 1; }
	@cd $(SAVINGS_BUILD) && GATE_DB=$(TOP_BUILD)/final.odb GATE_OUT=$(SAVINGS_BUILD)/hoopoe_mre.cones.tsv \
	  $(PNR) $(ROOT)/scripts/gate_cones.tcl > $(SAVINGS_BUILD)/cones_top.log 2>&1 || { cat $(SAVINGS_BUILD)/cones_top.log; exit 1; }
	@echo "gating-savings: mre_egress"
	@python3 $(ROOT)/scripts/gating_savings.py --level mre_egress $(call gating_before,$(GATING_BEFORE_EGRESS)) \
	  --after $(BUILD)/signoff/$(EGRESS_LEVEL)/power/instances.tsv --cones $(SAVINGS_BUILD)/mre_egress.cones.tsv \
	  --estimate 0.76 1.17 0.53 0.33 0.07 | tee $(SAVINGS_BUILD)/mre_egress.txt
	@echo "gating-savings: hoopoe_mre"
	@python3 $(ROOT)/scripts/gating_savings.py --level hoopoe_mre $(call gating_before,$(GATING_BEFORE_TOP)) \
	  --after $(BUILD)/signoff/$(TOP_LEVEL)/power/instances.tsv --cones $(SAVINGS_BUILD)/hoopoe_mre.cones.tsv \
	  --estimate 0.87 0.38 0.10 | tee $(SAVINGS_BUILD)/hoopoe_mre.txt

# The group figures failing on a gate that no group takes and on a cut line of the cone list
.PHONY: gating-savings-bad
gating-savings-bad: gating-savings
	@failed=0; \
	{ cat $(SAVINGS_BUILD)/mre_egress.cones.tsv; printf 'u_mystery.u_cell\tu_mystery.u_cell\t8\n'; } > $(SAVINGS_BUILD)/bad_gate.tsv; \
	if python3 $(ROOT)/scripts/gating_savings.py --level mre_egress --before-free-flops --after $(BUILD)/signoff/$(EGRESS_LEVEL)/power/instances.tsv \
	  --cones $(SAVINGS_BUILD)/bad_gate.tsv > $(SAVINGS_BUILD)/bad_gate.log 2>&1 || ! grep -q 'belongs to no group' $(SAVINGS_BUILD)/bad_gate.log; then \
	  echo "gating-savings-bad: a gate of no group was not refused"; failed=1; \
	else echo "gating-savings-bad: failed as expected: $$(grep FAIL $(SAVINGS_BUILD)/bad_gate.log)"; fi; \
	sed -e '5s/\t[0-9]*$$//' $(SAVINGS_BUILD)/mre_egress.cones.tsv > $(SAVINGS_BUILD)/bad_line.tsv; \
	if python3 $(ROOT)/scripts/gating_savings.py --level mre_egress --before-free-flops --after $(BUILD)/signoff/$(EGRESS_LEVEL)/power/instances.tsv \
	  --cones $(SAVINGS_BUILD)/bad_line.tsv > $(SAVINGS_BUILD)/bad_line.log 2>&1 || ! grep -q 'unparsed line' $(SAVINGS_BUILD)/bad_line.log; then \
	  echo "gating-savings-bad: a cut line was not refused"; failed=1; \
	else echo "gating-savings-bad: failed as expected: $$(grep FAIL $(SAVINGS_BUILD)/bad_line.log)"; fi; \
	exit $$failed
