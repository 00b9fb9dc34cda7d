# Testbench builds of the project's own: the trace check against the Python model, and the X check

BENCH_BUILD := $(BUILD)/bench
TRACE_MODEL := model/check_trace.py
BENCH_RTL   := $(shell python3 -c 'import json; d=json.load(open("designs/hoopoe_mre.json")); print(" ".join(d["files"]))')
BENCH_FILES := tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v tb/macros/fakeram_256x128.v \
  tb/macros/fakeregfile_32x46.v tb/mre_tb_pkg.sv tb/hoopoe_mre_tb.sv tb/mre_tb_desc_checks.sv

.PHONY: bench-build trace-check xcheck

$(BENCH_BUILD)/obj/Vhoopoe_mre_tb: $(BENCH_RTL) $(BENCH_FILES)
	@echo "bench: building the testbench with Verilator"
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --assert -Wno-fatal -j 4 --top-module hoopoe_mre_tb \
	  -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1

bench-build: $(BENCH_BUILD)/obj/Vhoopoe_mre_tb

# Clock periods of both speed grades, in ns
BENCH_PERIODS ?= 1.0 0.909

# Replay a random run's frames through the Python reference model, at the period of each grade
trace-check: $(BENCH_BUILD)/obj/Vhoopoe_mre_tb
	@for period in $(BENCH_PERIODS) ; do \
	  echo "bench: random run with trace at $$period ns" ; \
	  $(BENCH_BUILD)/obj/Vhoopoe_mre_tb +test=random +trace +period_ns=$$period > $(BENCH_BUILD)/random_trace_$$period.log \
	    || { tail -5 $(BENCH_BUILD)/random_trace_$$period.log ; echo "trace-check: FAIL, the random run at $$period ns failed" ; exit 1 ; } ; \
	  python3 $(TRACE_MODEL) $(BENCH_BUILD)/random_trace_$$period.log \
	    || { echo "trace-check: FAIL at $$period ns" ; exit 1 ; } ; \
	done

# No control output unknown after reset, in four states
xcheck:
	scripts/xcheck.sh

# The X check failing on a copy of the RTL whose eg_data clock gate has an unknown enable
XCHECK_BAD := $(BUILD)/xcheck_bad
.PHONY: xcheck-bad
xcheck-bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD) && cp -r rtl $(XCHECK_BAD)/rtl
	@sed -i 's/^    \.enable      (data_load),$$/    .enable      (data_load ^ 1'"'"'bx),/' $(XCHECK_BAD)/rtl/egress/mre_eg_out.sv
	@grep -q "data_load ^ 1'bx" $(XCHECK_BAD)/rtl/egress/mre_eg_out.sv || { echo "xcheck-bad: FAIL, the fault could not be planted"; exit 1; }
	@sed -e 's#^-y rtl/#-y $(XCHECK_BAD)/rtl/#' tb/tb.f > $(XCHECK_BAD)/tb.f
	@if XCHECK_LOG_DIR=$(XCHECK_BAD)/log scripts/xcheck.sh $(XCHECK_BAD)/tb.f > $(XCHECK_BAD)/xcheck.out 2>&1; then \
	  echo "xcheck-bad: FAIL, the X check passed on an unknown clock gate enable"; exit 1; \
	elif grep -q 'XCHECK FAIL .*u_gate_data.* has enable=x' $(XCHECK_BAD)/xcheck.out; then \
	  echo "xcheck-bad: the X check failed as expected: $$(grep -m1 'XCHECK FAIL' $(XCHECK_BAD)/xcheck.out)"; \
	else echo "xcheck-bad: FAIL, the X check failed for another reason, see $(XCHECK_BAD)/xcheck.out"; exit 1; fi

# The X check's power-up cases failing on a copy of the RTL whose core side takes a request while the
# management reset is asserted
XCHECK_POWERUP_BAD := $(BUILD)/xcheck_powerup_bad
.PHONY: xcheck-powerup-bad
xcheck-powerup-bad:
	@rm -rf $(XCHECK_POWERUP_BAD) && mkdir -p $(XCHECK_POWERUP_BAD) && cp -r rtl $(XCHECK_POWERUP_BAD)/rtl
	@sed -i 's/^  assign take = rst_early_n & mgmt_up & request_sync/  assign take = rst_early_n \& request_sync/' $(XCHECK_POWERUP_BAD)/rtl/top/mre_reg_core.sv
	@grep -q '^  assign take = rst_early_n & request_sync' $(XCHECK_POWERUP_BAD)/rtl/top/mre_reg_core.sv || { echo "xcheck-powerup-bad: FAIL, the fault could not be planted"; exit 1; }
	@sed -e 's#^-y rtl/#-y $(XCHECK_POWERUP_BAD)/rtl/#' tb/tb.f > $(XCHECK_POWERUP_BAD)/tb.f
	@if XCHECK_LOG_DIR=$(XCHECK_POWERUP_BAD)/log scripts/xcheck.sh $(XCHECK_POWERUP_BAD)/tb.f > $(XCHECK_POWERUP_BAD)/xcheck.out 2>&1; then \
	  echo "xcheck-powerup-bad: FAIL, the X check passed with the management reset not awaited"; exit 1; \
	elif grep -q 'XCHECK FAIL .*PORT_DISABLE_LO reads ffffffff' $(XCHECK_POWERUP_BAD)/xcheck.out \
	  && grep -q 'XCHECK FAIL .*STATUS reads 0*2' $(XCHECK_POWERUP_BAD)/xcheck.out; then \
	  echo "xcheck-powerup-bad: the X check failed as expected: $$(grep -m1 'xcheck: FAIL,' $(XCHECK_POWERUP_BAD)/xcheck.out)"; \
	  grep -m2 'XCHECK FAIL .*reads' $(XCHECK_POWERUP_BAD)/xcheck.out; \
	else echo "xcheck-powerup-bad: FAIL, the X check failed for another reason, see $(XCHECK_POWERUP_BAD)/xcheck.out"; exit 1; fi
