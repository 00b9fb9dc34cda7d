# Storm load rates of the register groups that the clock gates cover, and of those left free

LOAD_BUILD   := $(BUILD)/load_rates
LOAD_MONITOR := $(ROOT)/tests/activity/mre_load_rates.sv

.PHONY: load-rates

# Run the storm once for its window, then again with the counters limited to that window
load-rates: $(BENCH_RTL) $(BENCH_FILES) $(LOAD_MONITOR)
	@echo "load-rates: building the testbench with the load counters"
	@mkdir -p $(LOAD_BUILD)
	@verilator --binary --timing --assert -Wno-fatal -j 4 --top-module hoopoe_mre_tb -Mdir $(LOAD_BUILD)/obj \
	  $(BENCH_RTL) $(BENCH_FILES) $(LOAD_MONITOR) > $(LOAD_BUILD)/build.log 2>&1 || \
	  { tail -20 $(LOAD_BUILD)/build.log; echo "load-rates: FAIL build"; exit 1; }
	@for period in $(BENCH_PERIODS) ; do \
	  echo "load-rates: storm run for the window at $$period ns" ; \
	  $(LOAD_BUILD)/obj/Vhoopoe_mre_tb +test=storm +period_ns=$$period > $(LOAD_BUILD)/window_$$period.log 2>&1 \
	    || { echo "load-rates: FAIL, the storm run at $$period ns failed; see $(LOAD_BUILD)/window_$$period.log" ; exit 1 ; } ; \
	  from=$$(sed -n 's/^FIGURE storm_from_ns \([0-9]*\)$$/\1/p' $(LOAD_BUILD)/window_$$period.log) ; \
	  to=$$(sed -n 's/^FIGURE storm_to_ns \([0-9]*\)$$/\1/p' $(LOAD_BUILD)/window_$$period.log) ; \
	  test -n "$$from" -a -n "$$to" || { echo "load-rates: FAIL no storm window in $(LOAD_BUILD)/window_$$period.log" ; exit 1 ; } ; \
	  echo "load-rates: storm run at $$period ns counting from $$from to $$to ns" ; \
	  $(LOAD_BUILD)/obj/Vhoopoe_mre_tb +test=storm +from_ns=$$from +to_ns=$$to +period_ns=$$period > $(LOAD_BUILD)/storm_$$period.log 2>&1 \
	    || { echo "load-rates: FAIL, the counting run at $$period ns failed; see $(LOAD_BUILD)/storm_$$period.log" ; exit 1 ; } ; \
	  python3 $(ROOT)/scripts/load_rates.py $(LOAD_BUILD)/storm_$$period.log --out $(LOAD_BUILD)/load_rates_$$period.txt || exit 1 ; \
	done
