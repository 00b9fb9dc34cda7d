# Register core checks

REGS_RELEASE := 851d62b
REGS_PATCHES := eco/counter_clear.patch eco/drop_seen.patch

# Release 4.1's register port change, laid over the older references of the fold and gating proofs
REFERENCE_PATCH  := tests/cases/reference_register_port.patch
REFERENCE_COMMIT := 4546dfc
REGS_CASES   ?= $(ROOT)/tests/cases
REGS_JOBS    := 4
REG_CORE     := rtl/top/mre_reg_core.sv
REGS_PERIODS ?= 1.0 0.909

CI_TARGETS += drop-seen-proof counter-preset

# Copy rtl/ and tb/ into a folder's src; arguments: folder
regs_copy = rm -rf $(1) && mkdir -p $(1)/src && cp -a $(ROOT)/rtl $(ROOT)/tb $(1)/src/

# Apply patches in a folder without fuzz or offset; arguments: folder, patches, log
regs_patch = ( cd $(1) && for patch in $(2) ; do echo "applying $$patch" && \
  patch -p1 -F0 -N --no-backup-if-mismatch < $$patch || exit 1 ; done ) > $(3) 2>&1 \
  && ! grep -qiE 'offset|fuzz|reject|failed|ignored' $(3)

# Fold proof against release 2.2 with both patches

FOLD_BUILD     := $(BUILD)/regs_fold
FOLD_REFERENCE := $(FOLD_BUILD)/reference
FOLD_BOXED     := rtl/egress tb/macros

# Compare the partition and the macros at their pins, and hold their sources equal
fold_proof = python3 $(ROOT)/scripts/fold_proof.py --reference $(FOLD_REFERENCE) --design $(1) \
  --work $(2) --same $(FOLD_BOXED)

.PHONY: fold-reference fold-proof fold-proof-bad

# Unpack release 2.2 from the history, apply both of its patches and then the register port change
fold-reference:
	@echo "fold-proof: release 2.2 ($(REGS_RELEASE)) with both patches and $(REFERENCE_PATCH) in $(FOLD_REFERENCE)"
	@rm -rf $(FOLD_REFERENCE) && mkdir -p $(FOLD_REFERENCE)
	@git -C $(ROOT) archive $(REGS_RELEASE) rtl model tb eco designs/hoopoe_mre.json | tar -x -C $(FOLD_REFERENCE) || \
	  { echo "fold-proof: FAIL, git archive of $(REGS_RELEASE) did not run"; exit 1; }
	@$(call regs_patch,$(FOLD_REFERENCE),$(REGS_PATCHES) $(ROOT)/$(REFERENCE_PATCH),$(FOLD_REFERENCE)/patch.log) || \
	  { echo "fold-proof: FAIL, the patches did not apply cleanly, see $(FOLD_REFERENCE)/patch.log"; exit 1; }

# Write the register port change again from its commit, and show any difference from the committed patch
.PHONY: reference-patch
reference-patch:
	@{ sed -n '/^#/p;/^diff /q' $(REFERENCE_PATCH) ; git -C $(ROOT) diff $(REFERENCE_COMMIT)^ $(REFERENCE_COMMIT) -- rtl ; } > $(BUILD)/reference_register_port.patch
	@if cmp -s $(BUILD)/reference_register_port.patch $(REFERENCE_PATCH) ; then echo "reference-patch: $(REFERENCE_PATCH) equals $(REFERENCE_COMMIT)'s change" ; \
	else cp $(BUILD)/reference_register_port.patch $(REFERENCE_PATCH) && echo "reference-patch: rewrote $(REFERENCE_PATCH) from $(REFERENCE_COMMIT)" ; fi

fold-proof: fold-reference
	@$(call fold_proof,$(ROOT),$(FOLD_BUILD)/proof)

# Plant STATUS bit 3 from bit 0 of drop_count in a copy of the folded RTL
FOLD_BAD := $(FOLD_BUILD)/bad

fold-proof-bad: fold-reference
	@echo "fold-proof-bad: the proof on a copy whose STATUS bit 3 is bit 0 of drop_count"
	@rm -rf $(FOLD_BAD) && mkdir -p $(FOLD_BAD)/src/designs && cp -a $(ROOT)/rtl $(ROOT)/tb $(FOLD_BAD)/src/ \
	  && cp $(ROOT)/designs/hoopoe_mre.json $(FOLD_BAD)/src/designs/
	@sed -i 's/{28.d0, drop_seen, closed, epoch, flip_pending}/{28'"'"'d0, drop_count[0], closed, epoch, flip_pending}/' \
	  $(FOLD_BAD)/src/$(REG_CORE)
	@grep -q 'drop_count\[0\], closed' $(FOLD_BAD)/src/$(REG_CORE) || { echo "fold-proof-bad: FAIL, the fault could not be planted"; exit 1; }
	@$(call fold_proof,$(FOLD_BAD)/src,$(FOLD_BAD)/proof) > $(FOLD_BAD)/proof.out 2>&1 ; status=$$? ; \
	  sed 's/^fold-proof:/fold-proof-bad:/' $(FOLD_BAD)/proof.out ; \
	  if [ $$status -ne 0 ] && grep -qE ', [1-9][0-9]* unproven;' $(FOLD_BAD)/proof.out ; then \
	    echo "fold-proof-bad: the proof failed as expected" ; \
	  else echo "fold-proof-bad: FAIL, the proof did not find the planted bit" ; exit 1 ; fi

# DROP_SEEN proof on the register core

DROP_SEEN_DIR   := $(ROOT)/formal
DROP_SEEN_BUILD := $(BUILD)/regs_drop_seen

# Run both tasks; arguments: folder, .sby file. A task that does not end in its expected verdict fails.
drop_seen_proof = sby -f -j 2 --prefix $(1)/drop_seen $(2) > $(1)/sby.log 2>&1 ; \
  grep -E 'summary: engine|DONE' $(1)/sby.log ; \
  for task in pdr kind ; do grep -qs 'DONE ($(3)' $(1)/drop_seen_$$task/logfile.txt || status=1 ; done

.PHONY: drop-seen-proof drop-seen-proof-bad

drop-seen-proof:
	@echo "drop-seen-proof: drop_seen == (drop_count != 0) on $(REG_CORE) (abc pdr, k-induction, both on z3)"
	@rm -rf $(DROP_SEEN_BUILD)/proof && mkdir -p $(DROP_SEEN_BUILD)/proof
	@status=0 ; cd $(DROP_SEEN_DIR) && $(call drop_seen_proof,$(DROP_SEEN_BUILD)/proof,drop_seen.sby,PASS) ; \
	  if [ $$status -ne 0 ] ; then echo "drop-seen-proof: FAIL, see $(DROP_SEEN_BUILD)/proof/sby.log" ; exit 1 ; fi
	@echo "drop-seen-proof: PASS"

# Show both tasks failing on the copy whose clear wins over a drop
DROP_SEEN_BAD := $(DROP_SEEN_BUILD)/bad

drop-seen-proof-bad:
	@echo "drop-seen-proof-bad: the proof on a copy with reg_seen_clear_wins.patch"
	@$(call regs_copy,$(DROP_SEEN_BAD))
	@$(call regs_patch,$(DROP_SEEN_BAD)/src,$(REGS_CASES)/reg_seen_clear_wins.patch,$(DROP_SEEN_BAD)/patch.log) || \
	  { echo "drop-seen-proof-bad: FAIL, the fault could not be applied, see $(DROP_SEEN_BAD)/patch.log"; exit 1; }
	@sed -e 's#\.\./rtl/#$(DROP_SEEN_BAD)/src/rtl/#' -e 's#^drop_seen.sv$$#drop_seen.sv $(DROP_SEEN_DIR)/drop_seen.sv#' \
	  $(DROP_SEEN_DIR)/drop_seen.sby > $(DROP_SEEN_BAD)/drop_seen.sby
	@status=0 ; cd $(DROP_SEEN_BAD) && $(call drop_seen_proof,$(DROP_SEEN_BAD),drop_seen.sby,FAIL) ; \
	  if [ $$status -eq 0 ] && grep -q 'Assert failed' sby.log ; then \
	    echo "drop-seen-proof-bad: both tasks failed as expected: $$(grep -m1 'Assert failed' sby.log | sed 's/.*Assert failed/Assert failed/')" ; \
	  else echo "drop-seen-proof-bad: FAIL, the proof did not fail on the faulty copy, see $(DROP_SEEN_BAD)/sby.log" ; exit 1 ; fi

# counter_clear with the counter preset, on the project's own file list, at the clk period of each
# speed grade

PRESET_BUILD := $(BUILD)/regs_preset

# Build and run counter_clear in a tree; arguments: tree, folder, name, further options
reg_bench = python3 $(ROOT)/scripts/reg_bench.py --root $(1) --work $(2) --name '$(3)' --threads $(REGS_JOBS) \
  --periods $(REGS_PERIODS) $(4)

.PHONY: counter-preset counter-preset-bad

counter-preset:
	@echo "counter-preset: counter_clear at $(REGS_PERIODS) ns with the counter preset over rtl/ and tb/"
	@$(call reg_bench,$(ROOT),$(PRESET_BUILD),counter-preset,--expect pass)

# The same run on a copy whose register core never clears a counter must fail in the bench
PRESET_BAD := $(BUILD)/regs_preset_bad

counter-preset-bad:
	@echo "counter-preset-bad: the run on a copy of rtl/ without the counter clear"
	@$(call regs_copy,$(PRESET_BAD))
	@sed -i -e 's/^\(  assign clear_drop = \).*;$$/\11'"'"'b0;/' -e 's/^\(  assign clear_error = \).*;$$/\11'"'"'b0;/' $(PRESET_BAD)/src/$(REG_CORE)
	@[ $$(grep -cE "assign clear_(drop|error) = 1'b0;" $(PRESET_BAD)/src/$(REG_CORE)) -eq 2 ] || \
	  { echo "counter-preset-bad: FAIL, the fault could not be planted"; exit 1; }
	@$(call reg_bench,$(PRESET_BAD)/src,$(PRESET_BAD)/bench,counter-preset-bad,--expect pass) > $(PRESET_BAD)/run.out 2>&1 ; \
	  status=$$? ; cat $(PRESET_BAD)/run.out ; \
	  if [ $$status -ne 0 ] && [ $$(grep -c 'failures, the first:' $(PRESET_BAD)/run.out) -eq $(words $(REGS_PERIODS)) ] ; then \
	    echo "counter-preset-bad: the run failed in the bench as expected at $(REGS_PERIODS) ns" ; \
	  else echo "counter-preset-bad: FAIL, the run did not fail in the bench at every period" ; exit 1 ; fi

# Faulty copies of the register core

REG_FAULTS := count_clear_wins count_clears_both count_flip_blocks count_saturated_event_lost count_saturated_kept \
  seen_saturated_clear_lost seen_clear_kept seen_clear_wins seen_mgmt_reset seen_other_address
REG_FAULT_BUILD := $(BUILD)/regs_faults

# Let the simulator run past assertion failures, so that the bench reaches the copy's own check
REG_ERROR_LIMIT := 100000000

# First failure on the folded bench, then the copy's own check (patterns)
reg_first_count_clear_wins           := assertion drop_seen_matches_count
reg_own_count_clear_wins             := _COUNT clear at offset [0-9]+ kept [0-9]+ events, expected
reg_first_count_clears_both          := ERROR_COUNT reads 0, expected
reg_own_count_clears_both            := ERROR_COUNT fell from [0-9]+ to [0-9]+ while DROP_COUNT was cleared
reg_first_count_flip_blocks          := STATUS reads [0-9a-f]+, bit 3 expected 0 with DROP_COUNT
reg_own_count_flip_blocks            := _COUNT reads [0-9]+ after a clear with the ingress closed
reg_first_count_saturated_event_lost := assertion drop_seen_matches_count
reg_own_count_saturated_event_lost   := saturated [A-Z]+_COUNT cleared in the cycle of an event reads 0+, expected 1
reg_first_count_saturated_kept       := assertion drop_seen_matches_count
reg_own_count_saturated_kept         := clear of a saturated [A-Z]+_COUNT left ffffffff
reg_first_seen_saturated_clear_lost  := assertion drop_seen_matches_count
reg_own_seen_saturated_clear_lost    := drop_seen: clear meeting a drop at saturation:
reg_first_seen_clear_kept            := assertion drop_seen_matches_count
reg_own_seen_clear_kept              := drop_seen: cleared by a clear:
reg_first_seen_clear_wins            := assertion drop_seen_matches_count
reg_own_seen_clear_wins              := drop_seen: clear meeting a drop:
reg_first_seen_mgmt_reset            := assertion drop_seen_matches_count
reg_own_seen_mgmt_reset              := drop_seen: management reset alone:
reg_first_seen_other_address         := drop_seen: set by a drop:
reg_own_seen_other_address           := drop_seen: set by a drop:

.PHONY: reg-faults

# Every copy runs even after a miss, and the target fails at the end. To see it fail, point
# REGS_CASES at a folder where one copy's patch changes a comment only.
reg-faults:
	@echo "reg-faults: counter_clear at $(REGS_PERIODS) ns on the unfaulted register core and $(words $(REG_FAULTS)) faulty copies"
	@failed=0 ; \
	dir=$(REG_FAULT_BUILD)/unfaulted ; \
	$(call regs_copy,$$dir) ; \
	$(call reg_bench,$$dir/src,$$dir/bench,reg-faults: unfaulted,--expect pass --error-limit $(REG_ERROR_LIMIT)) || failed=1 ; \
	$(foreach name,$(REG_FAULTS),\
	dir=$(REG_FAULT_BUILD)/$(name) ; \
	$(call regs_copy,$$dir) ; \
	if $(call regs_patch,$$dir/src,$(REGS_CASES)/reg_$(name).patch,$$dir/patch.log) ; then \
	  $(call reg_bench,$$dir/src,$$dir/bench,reg-faults: $(name),--expect fail --error-limit $(REG_ERROR_LIMIT) \
	    --first '$(reg_first_$(name))' --own '$(reg_own_$(name))') || failed=1 ; \
	else echo "reg-faults: $(name): FAIL, reg_$(name).patch missing or not applied cleanly, see $$dir/patch.log" ; failed=1 ; fi ; ) \
	if [ $$failed -ne 0 ] ; then echo "reg-faults: FAIL, one or more copies did not behave as named" ; exit 1 ; fi ; \
	echo "reg-faults: PASS, every faulty copy failed first where named and at its own check, and the unfaulted copy passed"
