# Proofs of the mutant survivors that change no output

MUTANT_PROOF_BUILD ?= $(BUILD)/mutant_proofs
MUTANT_COPY        := python3 $(ROOT)/formal/mutant_copy.py
MUTANT_RTL_FILES    = python3 -c 'import json; print("\n".join(json.load(open("$(ROOT)/designs/hoopoe_mre.json"))["files"]))'

.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-queue mutant-proof-write mutant-proof-lookup \
  mutant-proof-queue-bad mutant-proof-write-bad mutant-proof-lookup-bad

mutant-proofs: mutant-proof-queue mutant-proof-write mutant-proof-lookup
	@echo "mutant-proofs: PASS"

mutant-proofs-bad: mutant-proof-queue-bad mutant-proof-write-bad mutant-proof-lookup-bad
	@echo "mutant-proofs-bad: every proof failed on its planted change, as expected"

# Run one proof in its folder: sby file, folder, expected result (PASS or FAIL)
define mutant_sby
	@sed -e 's#@ROOT@#$(ROOT)#g' -e 's#@WORK@#$(2)#g' $(ROOT)/formal/$(1).sby > $(2)/proof.sby
	@cd $(2) && sby -f -j 2 proof.sby > sby.log 2>&1 ; true
	@grep -E 'DONE|failed assertion' $(2)/sby.log | sed 's/^SBY [0-9:]* //'
	@if [ "$(3)" = PASS ]; then \
	  for task in pdr kind; do grep -q 'DONE (PASS' $(2)/proof_$$task/logfile.txt || { echo "$(1): task $$task did not pass, see $(2)/sby.log"; exit 1; }; done; \
	else \
	  grep -q 'DONE (FAIL' $(2)/proof_pdr/logfile.txt || { echo "$(1): the planted change was not found, see $(2)/sby.log"; exit 1; }; \
	fi
endef

# Mutant 92 of the top: retirement leaves the entry's valid bit set
mutant-proof-queue:
	@echo "mutant-proof-queue: every complete entry is valid, so a valid bit kept after retirement changes nothing"
	@rm -rf $(MUTANT_PROOF_BUILD)/queue && mkdir -p $(MUTANT_PROOF_BUILD)/queue
	@$(MUTANT_COPY) $(ROOT)/rtl/egress/mre_eg_queue.sv $(MUTANT_PROOF_BUILD)/queue/mre_eg_queue.sv
	$(call mutant_sby,mutant_queue_valid,$(MUTANT_PROOF_BUILD)/queue,PASS)

# Plant a retirement that leaves complete set, under which the kept valid bit would retire the entry again
mutant-proof-queue-bad:
	@echo "mutant-proof-queue-bad: retirement leaves complete set"
	@rm -rf $(MUTANT_PROOF_BUILD)/queue_bad && mkdir -p $(MUTANT_PROOF_BUILD)/queue_bad
	@$(MUTANT_COPY) $(ROOT)/rtl/egress/mre_eg_queue.sv $(MUTANT_PROOF_BUILD)/queue_bad/mre_eg_queue.sv \
	  --replace "        complete[head] <= 1'b0;\n" ""
	$(call mutant_sby,mutant_queue_valid,$(MUTANT_PROOF_BUILD)/queue_bad,FAIL)

# Mutant 95 of the partition: the write pointers load on every edge of their gated clock
mutant-proof-write:
	@echo "mutant-proof-write: every edge of the write pointers' gated clock out of reset takes a bus word"
	@rm -rf $(MUTANT_PROOF_BUILD)/write && mkdir -p $(MUTANT_PROOF_BUILD)/write
	@$(MUTANT_COPY) $(ROOT)/rtl/egress/mre_eg_write.sv $(MUTANT_PROOF_BUILD)/write/mre_eg_write.sv
	$(call mutant_sby,mutant_write_take,$(MUTANT_PROOF_BUILD)/write,PASS)

# Plant a gate that is always open
mutant-proof-write-bad:
	@echo "mutant-proof-write-bad: the pointers' clock gate always open"
	@rm -rf $(MUTANT_PROOF_BUILD)/write_bad && mkdir -p $(MUTANT_PROOF_BUILD)/write_bad
	@$(MUTANT_COPY) $(ROOT)/rtl/egress/mre_eg_write.sv $(MUTANT_PROOF_BUILD)/write_bad/mre_eg_write.sv \
	  --replace "assign frame_load = ~rst_q | take;" "assign frame_load = 1'b1;"
	$(call mutant_sby,mutant_write_take,$(MUTANT_PROOF_BUILD)/write_bad,FAIL)

# Mutant 25 of the top: the lookup records arrival port 0
mutant-proof-lookup:
	@echo "mutant-proof-lookup: the lookup's arrival port register reaches no output of the top"
	@rm -rf $(MUTANT_PROOF_BUILD)/lookup && mkdir -p $(MUTANT_PROOF_BUILD)/lookup
	@$(MUTANT_RTL_FILES) > $(MUTANT_PROOF_BUILD)/lookup/files.f
	@sed 's#@WORK@#$(MUTANT_PROOF_BUILD)/lookup#g' $(ROOT)/formal/mutant_lookup_port.ys > $(MUTANT_PROOF_BUILD)/lookup/proof.ys
	@cd $(ROOT) && yosys -q -l $(MUTANT_PROOF_BUILD)/lookup/yosys.log $(MUTANT_PROOF_BUILD)/lookup/proof.ys > /dev/null 2>&1 \
	  || { echo "mutant-proof-lookup: FAIL, see $(MUTANT_PROOF_BUILD)/lookup/yosys.log"; grep ERROR $(MUTANT_PROOF_BUILD)/lookup/yosys.log; exit 1; }
	@echo "mutant-proof-lookup: PASS"

# Plant a descriptor read that returns a bit of the stored arrival port
mutant-proof-lookup-bad:
	@echo "mutant-proof-lookup-bad: the descriptor read returns a bit of the arrival port"
	@rm -rf $(MUTANT_PROOF_BUILD)/lookup_bad && mkdir -p $(MUTANT_PROOF_BUILD)/lookup_bad
	@$(MUTANT_COPY) $(ROOT)/rtl/egress/mre_eg_desc.sv $(MUTANT_PROOF_BUILD)/lookup_bad/mre_eg_desc.sv \
	  --replace "assign rdata = stored[21:0];" "assign rdata = stored[21:0] ^ {21'd0, stored[23]};"
	@$(MUTANT_RTL_FILES) | sed 's#^rtl/egress/mre_eg_desc.sv#$(MUTANT_PROOF_BUILD)/lookup_bad/mre_eg_desc.sv#' \
	  > $(MUTANT_PROOF_BUILD)/lookup_bad/files.f
	@sed 's#@WORK@#$(MUTANT_PROOF_BUILD)/lookup_bad#g' $(ROOT)/formal/mutant_lookup_port.ys > $(MUTANT_PROOF_BUILD)/lookup_bad/proof.ys
	@if cd $(ROOT) && yosys -q -l $(MUTANT_PROOF_BUILD)/lookup_bad/yosys.log $(MUTANT_PROOF_BUILD)/lookup_bad/proof.ys > /dev/null 2>&1; then \
	  echo "mutant-proof-lookup-bad: FAIL, the cone check passed on the planted change"; exit 1; \
	elif grep -q 'Assertion failed: selection is not empty: @cone o:\* %i' $(MUTANT_PROOF_BUILD)/lookup_bad/yosys.log; then \
	  echo "mutant-proof-lookup-bad: the cone reached an output, as expected"; \
	else echo "mutant-proof-lookup-bad: FAIL, yosys stopped for another reason, see $(MUTANT_PROOF_BUILD)/lookup_bad/yosys.log"; exit 1; fi
