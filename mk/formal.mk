# Formal proof of the one-cycle pick

FORMAL_DIR   ?= $(ROOT)/formal
FORMAL_BUILD ?= $(BUILD)/assert/formal
FORMAL_JOBS  ?= 2

# The proof takes a few seconds, so it runs in continuous integration
CI_TARGETS += formal

.PHONY: formal
formal:
	@echo "formal: proving the pick against a search from the head (abc pdr and smtbmc z3)"
	@rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/pick pick.sby > $(FORMAL_BUILD)/sby.log 2>&1 ; \
	  status=$$? ; grep -E 'DONE|Assert failed|counterexample' $(FORMAL_BUILD)/sby.log ; \
	  if [ $$status -ne 0 ]; then echo "formal: FAIL (sby exit $$status, log in $(FORMAL_BUILD)/sby.log)"; exit 1; fi
	@for task in pdr z3; do grep -q 'DONE (PASS' $(FORMAL_BUILD)/pick_$$task/logfile.txt || { echo "formal: task $$task did not pass"; exit 1; }; done
	@echo "formal: PASS"
