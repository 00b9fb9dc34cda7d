# Faulty copies of the ECO's register core

ECO_FAULTS        := clear_wins clears_both flip_blocks saturated_event_lost saturated_kept
ECO_FAULT_CASES   ?= $(ROOT)/tests/cases
ECO_FAULT_BUILD   := $(BUILD)/eco_faults
ECO_FAULT_TIMEOUT := 300

.PHONY: eco-faults

# Run counter_clear on the unfaulted patched copy, which must pass, and on one copy per fault,
# each of which must fail. Every copy gets the own ECO bench build, with the counter preset
# bound, because the saturated faults only show with it.
# Every case runs even after a miss, and the target fails at the end.
eco-faults: eco-src
	@rm -rf $(ECO_FAULT_BUILD) && mkdir -p $(ECO_FAULT_BUILD)
	@failed=0 ; \
	for name in unfaulted $(ECO_FAULTS) ; do \
	  dir=$(ECO_FAULT_BUILD)/$$name ; \
	  log=$$dir/counter_clear.log ; \
	  cp -a $(ECO_SRC) $$dir ; \
	  if [ $$name != unfaulted ] ; then \
	    patch=$(ECO_FAULT_CASES)/eco_$$name.patch ; \
	    if ! { [ -f $$patch ] && ( cd $$dir && patch -p1 -F0 --no-backup-if-mismatch < $$patch ) > $$dir/fault_patch.log 2>&1 \
	        && ! grep -qiE 'offset|fuzz|reject|failed' $$dir/fault_patch.log ; } ; then \
	      echo "eco-faults: $$name: $$patch missing or not applied cleanly, see $$dir/fault_patch.log" ; \
	      failed=1 ; continue ; \
	    fi ; \
	  fi ; \
	  if ! $(MAKE) --no-print-directory bench-build BENCH_BUILD=$$dir/bench \
	      BENCH_RTL="$(subst build/eco/src/,$$dir/,$(ECO_BENCH_RTL))" \
	      BENCH_FILES="$(subst build/eco/src/,$$dir/,$(ECO_BENCH_FILES))" > $$dir/make.log 2>&1 ; then \
	    echo "eco-faults: $$name: bench build failed, see $$dir/bench/build.log" ; \
	    failed=1 ; continue ; \
	  fi ; \
	  timeout $(ECO_FAULT_TIMEOUT) $$dir/bench/obj/Vhoopoe_mre_tb +test=counter_clear +period_ns=1 > $$log 2>&1 ; \
	  first=$$(grep -m1 '^BENCH FAIL' $$log) ; \
	  if [ $$name = unfaulted ] ; then \
	    if grep -q '^BENCH PASS' $$log && grep -q 'DROP_COUNT saturated and cleared' $$log \
	        && grep -q 'ERROR_COUNT saturated and cleared' $$log ; then \
	      echo "eco-faults: unfaulted copy passed, both saturated counters cleared" ; \
	    else \
	      echo "eco-faults: unfaulted copy did not pass, see $$log" ; failed=1 ; \
	    fi ; \
	  elif [ -n "$$first" ] ; then \
	    echo "eco-faults: $$name failed as expected: $$first" ; \
	  else \
	    echo "eco-faults: $$name did not fail: no BENCH FAIL line, see $$log" ; failed=1 ; \
	  fi ; \
	done ; \
	if [ $$failed -ne 0 ] ; then echo "eco-faults: one or more cases did not fail as expected" ; exit 1 ; fi ; \
	echo "eco-faults: every faulty copy failed counter_clear and the unfaulted copy passed"
