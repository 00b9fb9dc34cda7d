# Own checks of the metal top, its spare reach after the change, and its mask list

# The fragment is read after the ECO's and the metal stage's, whose names it takes
ifndef ECO_INNER

METAL_SIGNOFF_OUT := $(BUILD)/signoff/hoopoe_mre_metal
METAL_OWN_BUILD   := $(BUILD)/own_checks/hoopoe_mre_metal
METAL_USED_LIST   := $(METAL_BUILD)/used_spares.txt

# The ECO's own checks, with the top's scan shift also following the used spare flop
METAL_OWN_CHECKS := $(filter-out so-scan-shift,$(ECO_OWN_CHECKS)) so-scan-shift-block so-scan-shift-metal

# The directed DROP_SEEN checks of counter_clear beyond those named for the faulty copies
METAL_SEEN_MORE := saturated_clear saturated_drop core_reset
metal_check_saturated_clear := clear of a saturated counter
metal_check_saturated_drop  := drop while saturated
metal_check_core_reset      := core reset alone

.PHONY: own-checks-metal so-scan-shift-metal own-checks-metal-bad power-breakdown-metal

# Shift the metal top with its four partitions, naming the used spare flops
so-scan-shift-metal:
	$(OWN_SCAN) --top $(OWN_TOP) --netlist $(SIGNOFF_TOP_OUT)/layout/final.v $(SIGNOFF_BLOCK_OUT)/layout/final.v \
	  --clocks clk mgmt_clk --balanced-chains 8 --used-spares $(METAL_EDITS) --out $(OWN_BUILD)/scan/$(OWN_TOP)

# Run every own check on the metal top, then the four-state and trace checks and counter_clear of
# the copy with both patches. The used spares come from the edit list, which must name exactly the
# spares that the stage reports as used.
own-checks-metal: metal-src
	@status=0 ; \
	if diff <(grep -oE '^spare_[0-9]+_[a-z0-9]+' $(METAL_EDITS) | sort -u) <(sort -u $(METAL_USED_LIST)) > /dev/null ; then \
	  echo "own-checks-metal: the edit list and $(notdir $(METAL_USED_LIST)) name the same $$(wc -l < $(METAL_USED_LIST)) used spares" ; \
	else echo "own-checks-metal: FAIL the edit list $(METAL_EDITS) and $(METAL_USED_LIST) name other spares, or one is missing" ; status=1 ; fi ; \
	$(MAKE) --no-print-directory -k $(METAL_OWN_CHECKS) SIGNOFF_TOP_OUT=$(METAL_SIGNOFF_OUT) OWN_BUILD=$(METAL_OWN_BUILD) \
	  OWN_COUNT_ARGS="--eco-prefix $(ECO_PREFIX) --used-spares $(METAL_EDITS)" || status=1 ; \
	sed -e '/^+/!s|^\(-y \)\{0,1\}|&build/metal/src/|' $(METAL_SRC)/tb/tb.f > $(METAL_SRC)/metal.f ; \
	XCHECK_LOG_DIR=$(METAL_OWN_BUILD)/xcheck scripts/xcheck.sh $(METAL_SRC)/metal.f || status=1 ; \
	$(MAKE) --no-print-directory trace-check BENCH_BUILD=$(METAL_BENCH_BUILD) BENCH_RTL="$(call metal_rtl,$(METAL_SRC),$(METAL_JSON))" \
	  BENCH_FILES="$(call metal_tb,$(METAL_SRC))" TRACE_MODEL=$(METAL_SRC)/model/check_trace.py || status=1 ; \
	echo "bench: counter_clear with the counter preset, on the copy with both patches" ; \
	mkdir -p $(METAL_OWN_BUILD)/bench ; log=$(METAL_OWN_BUILD)/bench/counter_clear.log ; \
	timeout $(METAL_TIMEOUT) $(METAL_BENCH_BUILD)/obj/Vhoopoe_mre_tb +test=counter_clear +period_ns=1 > $$log 2>&1 ; \
	grep -E 'drop_seen: .*: passed' $$log | sed -e 's/^\[[0-9]*\] /bench: /' ; \
	if $(call metal_pass,$$log) $(foreach name,$(METAL_SEEN_MORE),&& grep -qF 'drop_seen: $(metal_check_$(name)): passed' $$log) ; then \
	  echo "bench: counter_clear PASS, both saturated counters cleared, every DROP_SEEN check passed" ; \
	else echo "bench: counter_clear FAIL, see $$log" ; status=1 ; fi ; \
	if [ $$status -ne 0 ]; then echo "own-checks-metal: one or more checks failed" ; exit 1 ; fi ; \
	echo "own-checks-metal: every own check passed on the metal top"

# Show the metal top's additions failing: a used spare flop on a chain that does not shift, a used
# spare that the layout lacks, and a cell that no class takes while used spares are named
METAL_OWN_BAD := $(METAL_OWN_BUILD)/bad

metal_own_expect = { $(1) > $(METAL_OWN_BAD)/$(2).log 2>&1; status=$$?; \
  if [ $$status -eq $(4) ] && grep -q '$(3)' $(METAL_OWN_BAD)/$(2).log; then \
    echo "own-checks-metal-bad: $(2) failed as expected: $$(grep -m1 '$(3)' $(METAL_OWN_BAD)/$(2).log)"; \
  else echo "own-checks-metal-bad: $(2) did not fail on '$(3)' (exit $$status); see $(METAL_OWN_BAD)/$(2).log"; failed=1; fi; }

METAL_COUNT_BAD = $(OWN_PYTHON) $(OWN_SCRIPTS)/count_cells.py --netlist $(BUILD)/$(OWN_BLOCK)/synth.v --lef $(TECH_LEF) $(CELL_LEFS) $(OWN_MACRO_LEFS)

own-checks-metal-bad:
	@rm -rf $(METAL_OWN_BAD) && mkdir -p $(METAL_OWN_BAD)
	@$(OWN_PYTHON) $(OWN_SCRIPTS)/so_bad_inputs.py $(METAL_OWN_BAD) > /dev/null
	@sed -E 's/\bc5_1\b/spare_00_flop0/g' $(METAL_OWN_BAD)/chain_stuck.v > $(METAL_OWN_BAD)/chain_used.v
	@printf 'spare_00_flop0\tD\tmetal_next\n' > $(METAL_OWN_BAD)/edits.tsv
	@printf 'spare_99_flop0\tD\tmetal_next\n' > $(METAL_OWN_BAD)/edits_absent.tsv
	@cell=$$(grep -m1 -oE '^ *- _[0-9]+_ ' $(SIGNOFF_BLOCK_OUT)/layout/final.def | awk '{print $$2}'); \
	  sed -E "s/([ (])$$cell([ )])/\1mystery_cell\2/g" $(SIGNOFF_BLOCK_OUT)/layout/final.def > $(METAL_OWN_BAD)/unknown_cell.def
	@failed=0; \
	$(call metal_own_expect,$(OWN_SCAN) --top bad_chains --netlist $(METAL_OWN_BAD)/chain_used.v --clocks clk \
	  --used-spares $(METAL_OWN_BAD)/edits.tsv --out $(METAL_OWN_BAD)/scan_used,scan_used,MISS used spare flop spare_00_flop0 on chain 5: not shifted,1); \
	$(call metal_own_expect,$(METAL_COUNT_BAD) --def $(SIGNOFF_BLOCK_OUT)/layout/final.def \
	  --used-spares $(METAL_OWN_BAD)/edits_absent.tsv,count_absent,used spares of the edit list are not in the layout,2); \
	$(call metal_own_expect,$(METAL_COUNT_BAD) --def $(METAL_OWN_BAD)/unknown_cell.def \
	  --used-spares $(METAL_OWN_BAD)/edits.tsv,count_unknown,neither synthesized nor named,2); \
	exit $$failed

# Storm power of the metal top by class, with the used spares in a row of their own
power-breakdown-metal:
	@mkdir -p $(BUILD)/power_breakdown
	$(POWER_BREAKDOWN) --level hoopoe_mre --out $(BUILD)/power_breakdown/hoopoe_mre_metal.txt --power $(METAL_SIGNOFF_OUT)/power/instances.tsv \
	  --def $(METAL_SIGNOFF_OUT)/layout/final.def --netlist $(TOP_BUILD)/synth.v --eco-prefix $(ECO_PREFIX) --used-spares $(METAL_EDITS) \
	  --limits $(ROOT)/signoff/hoopoe_mre.limits.toml --partition-report $(BUILD)/signoff/mre_egress/report.json \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)

# Spare reach after the change, with the used spares left out. The 20 um rule binds the base layers
# of release 2.1, which the change keeps, so reach beyond it is reported here and fails nothing.
SPARE_REACH_METAL_DEF   ?= $(METAL_BUILD)/final.def
SPARE_REACH_METAL_BUILD := $(BUILD)/spare_reach_metal

.PHONY: spare-reach-metal spare-reach-metal-bad

spare-reach-metal:
	@mkdir -p $(SPARE_REACH_METAL_BUILD)
	@$(SPARE_REACH) --name hoopoe_mre_metal --def $(SPARE_REACH_METAL_DEF) --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --used-spares $(METAL_EDITS) --report-only --width 1400 --report $(SPARE_REACH_METAL_BUILD)/hoopoe_mre_metal.txt \
	  --picture $(SPARE_REACH_METAL_BUILD)/hoopoe_mre_metal.png 2>&1 | tee $(SPARE_REACH_METAL_BUILD)/hoopoe_mre_metal.log \
	  | grep -E '^spare_reach: (ok|over|MISS|FAIL|REPORTED|.*leaving out)'

# Show the report failing on a layout cut short and on a used spare that the layout lacks
spare-reach-metal-bad:
	@rm -rf $(SPARE_REACH_METAL_BUILD)/bad && mkdir -p $(SPARE_REACH_METAL_BUILD)/bad
	@head -c 20000000 $(SPARE_REACH_METAL_DEF) > $(SPARE_REACH_METAL_BUILD)/bad/cut.def
	@printf 'spare_99_flop0\tD\tmetal_next\n' > $(SPARE_REACH_METAL_BUILD)/bad/edits_absent.tsv
	@failed=0; \
	for case in cut absent; do \
	  def=$(SPARE_REACH_METAL_DEF); edits=$(METAL_EDITS); \
	  if [ $$case = cut ]; then def=$(SPARE_REACH_METAL_BUILD)/bad/cut.def; else edits=$(SPARE_REACH_METAL_BUILD)/bad/edits_absent.tsv; fi; \
	  $(SPARE_REACH) --name hoopoe_mre_metal --def $$def --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) --used-spares $$edits --report-only \
	    > $(SPARE_REACH_METAL_BUILD)/bad/$$case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^spare_reach: FAIL, cannot run' $(SPARE_REACH_METAL_BUILD)/bad/$$case.log; then \
	    echo "spare-reach-metal-bad: $$case failed as expected: $$(grep -m1 '^spare_reach: FAIL' $(SPARE_REACH_METAL_BUILD)/bad/$$case.log)"; \
	  else echo "spare-reach-metal-bad: $$case did not fail (exit $$status); see $(SPARE_REACH_METAL_BUILD)/bad/$$case.log"; failed=1; fi; \
	done; \
	exit $$failed

# Masks that change against release 2.1's ECO top, layer by layer. The metal stage's start check
# holds that top's DEF to release 2.1's digest.
METAL_MASKS_REFERENCE  ?= $(ECO_BUILD)/final.gds
METAL_MASKS_GDS        ?= $(METAL_BUILD)/final.gds
METAL_MASKS            ?= $(METAL_BUILD)/masks.txt
METAL_LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
MASK_DIFF               = python3 -B $(ROOT)/scripts/mask_diff.py

.PHONY: metal-masks metal-masks-bad

metal-masks: $(METAL_MASKS)

$(METAL_MASKS): $(METAL_MASKS_REFERENCE) $(METAL_MASKS_GDS) $(ROOT)/scripts/mask_diff.py
	@mkdir -p $(@D)
	@$(MASK_DIFF) $(METAL_MASKS_REFERENCE) $(METAL_MASKS_GDS) --layer-properties $(METAL_LAYER_PROPERTIES) --out $@ \
	  > $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; exit 1; }
	@grep -E '^mask_diff: |^(Masks|Base layers) that change' $(basename $@).log

# Show the list naming base layers for a copy of the reference with one cell moved by a site, and
# naming none for a copy written back unmoved
METAL_MASKS_BAD := $(BUILD)/metal_masks_bad

metal_masks_case = $(MASK_DIFF) --moved-copy $(METAL_MASKS_BAD)/$(1).gds --from $(METAL_MASKS_REFERENCE) --shift-um $(2) \
  > $(METAL_MASKS_BAD)/$(1).log 2>&1 && $(MASK_DIFF) $(METAL_MASKS_REFERENCE) $(METAL_MASKS_BAD)/$(1).gds \
  --layer-properties $(METAL_LAYER_PROPERTIES) --out $(METAL_MASKS_BAD)/$(1).txt >> $(METAL_MASKS_BAD)/$(1).log 2>&1

metal-masks-bad:
	@test -f $(METAL_MASKS_REFERENCE) || { echo "metal-masks-bad: FAIL no reference GDS $(METAL_MASKS_REFERENCE)"; exit 1; }
	@rm -rf $(METAL_MASKS_BAD) && mkdir -p $(METAL_MASKS_BAD)
	@failed=0; \
	if $(call metal_masks_case,moved,0.054) && grep -q '^Base layers that change: [^n]' $(METAL_MASKS_BAD)/moved.txt; then \
	  echo "metal-masks-bad: moved listed base layers as expected: $$(grep -m1 '^mask_diff: moved' $(METAL_MASKS_BAD)/moved.log)"; \
	  echo "metal-masks-bad: $$(grep '^Base layers that change' $(METAL_MASKS_BAD)/moved.txt)"; \
	else echo "metal-masks-bad: moved did not list a base layer, see $(METAL_MASKS_BAD)/moved.log"; failed=1; fi; \
	if $(call metal_masks_case,unmoved,0) && grep -q '^Masks that change: none$$' $(METAL_MASKS_BAD)/unmoved.txt; then \
	  echo "metal-masks-bad: unmoved copy lists no mask, as expected"; \
	else echo "metal-masks-bad: unmoved copy listed a mask or did not run, see $(METAL_MASKS_BAD)/unmoved.log"; failed=1; fi; \
	rm -f $(METAL_MASKS_BAD)/*.gds; \
	exit $$failed

endif
