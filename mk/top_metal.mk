# Metal-only change of the top: DROP_SEEN on a copy with both patches

METAL_PATCH := $(ROOT)/eco/drop_seen.patch
METAL_SRC   := $(BUILD)/metal/src
METAL_STAMP := $(METAL_SRC)/.patched
METAL_TREES := rtl model tb

.PHONY: metal-src

metal-src: $(METAL_STAMP)

# Copy the released trees and apply the counter clear, then the second patch, each without fuzz or offset.
# The counter clear's own copy in build/eco/src never sees the second patch, so its synthesis, layout
# and faulty copies stay as released.
$(METAL_STAMP): $(ECO_PATCH) $(METAL_PATCH) $(shell find $(addprefix $(ROOT)/,$(METAL_TREES)) -type f)
	@echo "metal: applying $(notdir $(ECO_PATCH)) and $(notdir $(METAL_PATCH)) to a copy in $(METAL_SRC)"
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cd $(ROOT) && cp -a $(METAL_TREES) $(METAL_SRC)/
	cd $(METAL_SRC) && for patch in $(ECO_PATCH) $(METAL_PATCH); do \
	  echo "applying $$(basename $$patch)" && patch -p1 -F0 -N --no-backup-if-mismatch < $$patch || exit 1; \
	done 2>&1 | tee $(METAL_SRC)/patch.log
	! grep -qiE 'offset|fuzz|reject|failed|ignored' $(METAL_SRC)/patch.log
	touch $@

# ECO_INNER keeps this fragment's rules and the ECO's out of the inner make call that synthesizes
# the copy as a top, where TOP_BUILD names the same synth.v as the rule below
ifndef ECO_INNER

METAL_BUILD := $(BUILD)/hoopoe_mre_metal
METAL_JSON  := $(ROOT)/designs/hoopoe_mre_metal.json

.PHONY: metal-synth

metal-synth: $(METAL_BUILD)/synth.v

# Synthesize with the released top's script and settings
$(METAL_BUILD)/synth.v: $(METAL_STAMP) $(METAL_JSON)
	$(MAKE) --no-print-directory top-synth ECO_INNER=1 TOP_BUILD=$(METAL_BUILD) TOP_JSON=$(METAL_JSON)

endif

# Bench of the patched copy: its own build, with the counter preset bound, since the saturated
# checks only run with it
METAL_BENCH_BUILD := $(BUILD)/metal/bench
METAL_BENCH_RUNS  := registers tables resets reset_sweep
METAL_ASSERTION   := drop_seen_matches_count
METAL_TIMEOUT     := 300

# RTL from the design file, testbench files from the copy's own file list; arguments: copy, design file
metal_rtl = $(patsubst build/metal/src/%,$(1)/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)))
metal_tb  = $(wildcard $(1)/tb/macros/*.v) $(addprefix $(1)/,$(shell grep -v '^[-+]' $(1)/tb/tb.f))

# Check the counter_clear log of a copy that must pass: both saturated clears, every DROP_SEEN
# check passed and no assertion failed; argument: log
metal_pass = grep -q '^BENCH PASS' $(1) && grep -q 'DROP_COUNT saturated and cleared' $(1) \
  && grep -q 'ERROR_COUNT saturated and cleared' $(1) && ! grep -q 'Assertion failed' $(1) \
  $(foreach name,$(METAL_FAULTS),&& grep -qF 'drop_seen: $(metal_check_$(name)): passed' $(1))

ifndef ECO_INNER
.PHONY: metal-bench
metal-bench: metal-src
	@$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(METAL_BENCH_BUILD) \
	  BENCH_RTL="$(call metal_rtl,$(METAL_SRC),$(METAL_JSON))" BENCH_FILES="$(call metal_tb,$(METAL_SRC))"
	@grep -qs '$(METAL_ASSERTION)' $(METAL_BENCH_BUILD)/obj/*.cpp || \
	  { echo "metal-bench: FAIL, the build holds no assertion $(METAL_ASSERTION)"; exit 1; }
	@status=0 ; \
	echo "metal-bench: counter_clear" ; \
	log=$(METAL_BENCH_BUILD)/counter_clear.log ; \
	timeout $(METAL_TIMEOUT) $(METAL_BENCH_BUILD)/obj/Vhoopoe_mre_tb +test=counter_clear +period_ns=1 > $$log 2>&1 ; \
	if $(call metal_pass,$$log) ; then echo "metal-bench: counter_clear PASS, both saturated counters cleared, every DROP_SEEN check passed" ; \
	else echo "metal-bench: counter_clear FAIL, see $$log" ; status=1 ; fi ; \
	for run in $(METAL_BENCH_RUNS) ; do \
	  log=$(METAL_BENCH_BUILD)/$$run.log ; \
	  timeout $(METAL_TIMEOUT) $(METAL_BENCH_BUILD)/obj/Vhoopoe_mre_tb +test=$$run +period_ns=1 > $$log 2>&1 ; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'Assertion failed' $$log ; then echo "metal-bench: $$run PASS" ; \
	  else echo "metal-bench: $$run FAIL, see $$log" ; status=1 ; fi ; \
	done ; \
	exit $$status
endif

# The patched testbench on the counter clear's RTL, which has no DROP_SEEN, must fail. The build
# leaves out the counter preset, because the preset names drop_seen inside the design.
METAL_UNPATCHED_BUILD := $(BUILD)/metal/unpatched

ifndef ECO_INNER
.PHONY: metal-bench-unpatched
metal-bench-unpatched: metal-src eco-src
	@$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(METAL_UNPATCHED_BUILD) \
	  BENCH_RTL="$(call metal_rtl,$(ECO_SRC),$(METAL_JSON))" \
	  BENCH_FILES="$(filter-out %/mre_tb_count_preset.sv,$(call metal_tb,$(METAL_SRC)))"
	@log=$(METAL_UNPATCHED_BUILD)/counter_clear.log ; \
	timeout $(METAL_TIMEOUT) $(METAL_UNPATCHED_BUILD)/obj/Vhoopoe_mre_tb +test=counter_clear +period_ns=1 > $$log 2>&1 ; \
	first=$$(grep -m1 '^BENCH FAIL' $$log) ; \
	if [ -n "$$first" ] && grep -q '^BENCH FAIL: [0-9]* errors in test counter_clear' $$log ; then \
	  echo "metal-bench-unpatched: failed as expected on the counter clear's RTL: $$first" ; \
	else echo "metal-bench-unpatched: FAIL, the bench did not fail on the counter clear's RTL, see $$log" ; exit 1 ; fi
endif

# Faulty copies of the patched register core, each named with the check that must fail first
METAL_FAULTS      ?= saturated_clear_lost clear_kept clear_wins mgmt_reset other_address
METAL_FAULT_CASES ?= $(ROOT)/tests/cases
METAL_FAULT_BUILD ?= $(BUILD)/metal_faults

metal_check_saturated_clear_lost := clear meeting a drop at saturation
metal_check_clear_kept           := cleared by a clear
metal_check_clear_wins           := clear meeting a drop
metal_check_mgmt_reset           := management reset alone
metal_check_other_address        := set by a drop

close_paren := )
metal_check_arms = $(foreach name,$(METAL_FAULTS),$(name)$(close_paren) expect="$(metal_check_$(name))" ;;)

# Run counter_clear on the unfaulted copy, which must pass with the assertions armed, and on each
# faulty copy, whose first BENCH FAIL line must name its own check. A faulty copy runs past its
# assertion failures, so that the bench reaches that check. Every case runs even after a miss.
# To see it fail on a fault that changes nothing, point METAL_FAULT_CASES at a folder whose patch
# for one case only edits a comment.
ifndef ECO_INNER
.PHONY: metal-faults
metal-faults: metal-src
	@rm -rf $(METAL_FAULT_BUILD) && mkdir -p $(METAL_FAULT_BUILD)
	@failed=0 ; \
	for name in unfaulted $(METAL_FAULTS) ; do \
	  dir=$(METAL_FAULT_BUILD)/$$name ; \
	  log=$$dir/counter_clear.log ; \
	  cp -a $(METAL_SRC) $$dir ; \
	  case $$name in \
	    $(metal_check_arms) \
	    *) expect="" ;; \
	  esac ; \
	  if [ $$name != unfaulted ] ; then \
	    patch=$(METAL_FAULT_CASES)/metal_$$name.patch ; \
	    if [ -z "$$expect" ] || ! { [ -f $$patch ] && ( cd $$dir && patch -p1 -F0 -N --no-backup-if-mismatch < $$patch ) > $$dir/fault_patch.log 2>&1 \
	        && ! grep -qiE 'offset|fuzz|reject|failed|ignored' $$dir/fault_patch.log ; } ; then \
	      echo "metal-faults: $$name: no expected check, or $$patch missing or not applied cleanly, see $$dir/fault_patch.log" ; \
	      failed=1 ; continue ; \
	    fi ; \
	  fi ; \
	  if ! $(MAKE) --no-print-directory bench-build BENCH_BUILD=$$dir/bench \
	      BENCH_RTL="$(call metal_rtl,$$dir,$(METAL_JSON))" \
	      BENCH_FILES="$(subst $(METAL_SRC)/,$$dir/,$(call metal_tb,$(METAL_SRC)))" > $$dir/make.log 2>&1 ; then \
	    echo "metal-faults: $$name: bench build failed, see $$dir/bench/build.log" ; \
	    failed=1 ; continue ; \
	  fi ; \
	  if [ $$name = unfaulted ] ; then \
	    timeout $(METAL_TIMEOUT) $$dir/bench/obj/Vhoopoe_mre_tb +test=counter_clear +period_ns=1 > $$log 2>&1 ; \
	    if grep -qs '$(METAL_ASSERTION)' $$dir/bench/obj/*.cpp && $(call metal_pass,$$log) ; then \
	      echo "metal-faults: unfaulted copy passed with $(METAL_ASSERTION) armed and every DROP_SEEN check passed" ; \
	    else \
	      echo "metal-faults: unfaulted copy did not pass, or its assertion is missing, see $$log" ; failed=1 ; \
	    fi ; \
	    continue ; \
	  fi ; \
	  timeout $(METAL_TIMEOUT) $$dir/bench/obj/Vhoopoe_mre_tb +test=counter_clear +period_ns=1 +verilator+error+limit+100000000 > $$log 2>&1 ; \
	  first=$$(grep -m1 '^BENCH FAIL' $$log) ; \
	  asserted=$$(grep -c 'Assertion failed.*$(METAL_ASSERTION)' $$log) ; \
	  if [ -z "$$first" ] ; then \
	    echo "metal-faults: $$name did not fail: no BENCH FAIL line, see $$log" ; failed=1 ; \
	  elif echo "$$first" | grep -qF "drop_seen: $$expect:" ; then \
	    echo "metal-faults: $$name failed at its own check ($$asserted assertion failures): $$first" ; \
	  else \
	    echo "metal-faults: $$name failed first elsewhere than '$$expect': $$first" ; failed=1 ; \
	  fi ; \
	done ; \
	if [ $$failed -ne 0 ] ; then echo "metal-faults: one or more cases did not fail as expected" ; exit 1 ; fi ; \
	echo "metal-faults: every faulty copy failed counter_clear at its own check and the unfaulted copy passed"
endif

# Proof on the patched register core that DROP_SEEN equals a count that is not zero, in every
# cycle after the first reset
FORMAL_DROP_SEEN_BUILD := $(BUILD)/assert/formal_drop_seen
FORMAL_DROP_SEEN_PROOF := $(FORMAL_DROP_SEEN_BUILD)/proof

# Run the proof; arguments: folder, .sby file. An undecided or failed task fails.
formal_drop_seen = sby -f -j $(FORMAL_JOBS) --prefix $(1)/drop_seen $(2) > $(1)/sby.log 2>&1 ; \
  status=$$? ; grep -E 'DONE|Assert failed' $(1)/sby.log ; \
  for task in pdr kind ; do grep -qs 'DONE (PASS' $(1)/drop_seen_$$task/logfile.txt || status=1 ; done

ifndef ECO_INNER
CI_TARGETS += metal-bench formal-drop-seen

.PHONY: formal-drop-seen formal-drop-seen-bad
formal-drop-seen: metal-src
	@echo "formal-drop-seen: proving drop_seen against drop_count on the patched register core (abc pdr and k-induction on z3)"
	@rm -rf $(FORMAL_DROP_SEEN_PROOF) && mkdir -p $(FORMAL_DROP_SEEN_PROOF)
	@cd $(FORMAL_DIR) && $(call formal_drop_seen,$(FORMAL_DROP_SEEN_PROOF),drop_seen.sby) ; \
	  if [ $$status -ne 0 ]; then echo "formal-drop-seen: FAIL, see $(FORMAL_DROP_SEEN_PROOF)/sby.log"; exit 1; fi
	@echo "formal-drop-seen: PASS"

# Show the proof failing on the copy whose clear wins over a drop
FORMAL_DROP_SEEN_BAD := $(FORMAL_DROP_SEEN_BUILD)/bad

formal-drop-seen-bad: metal-src
	@echo "formal-drop-seen-bad: the proof on a copy with metal_clear_wins.patch"
	@rm -rf $(FORMAL_DROP_SEEN_BAD) && mkdir -p $(FORMAL_DROP_SEEN_BAD) && cp -a $(METAL_SRC) $(FORMAL_DROP_SEEN_BAD)/src
	@cd $(FORMAL_DROP_SEEN_BAD)/src && patch -p1 -F0 -N --no-backup-if-mismatch < $(METAL_FAULT_CASES)/metal_clear_wins.patch > ../fault_patch.log 2>&1 \
	  && ! grep -qiE 'offset|fuzz|reject|failed|ignored' ../fault_patch.log || \
	  { echo "formal-drop-seen-bad: FAIL, the fault could not be applied, see $(FORMAL_DROP_SEEN_BAD)/fault_patch.log"; exit 1; }
	@sed -e 's#\.\./build/metal/src/#$(FORMAL_DROP_SEEN_BAD)/src/#' -e 's#^drop_seen.sv$$#drop_seen.sv $(FORMAL_DIR)/drop_seen.sv#' \
	  $(FORMAL_DIR)/drop_seen.sby > $(FORMAL_DROP_SEEN_BAD)/drop_seen.sby
	@cd $(FORMAL_DROP_SEEN_BAD) && $(call formal_drop_seen,$(FORMAL_DROP_SEEN_BAD),drop_seen.sby) ; \
	  if [ $$status -ne 0 ] && grep -q 'Assert failed' sby.log ; then \
	    echo "formal-drop-seen-bad: the proof failed as expected: $$(grep -m1 'failed assertion' sby.log)" ; \
	  else echo "formal-drop-seen-bad: FAIL, the proof did not fail on the faulty copy (see sby.log)" ; exit 1 ; fi
endif
