# ECO of the released top: the patched copy of RTL, model and testbench

ECO_PATCH := $(ROOT)/eco/counter_clear.patch
ECO_SRC   := $(BUILD)/eco/src
ECO_STAMP := $(ECO_SRC)/.patched
ECO_TREES := rtl model tb

.PHONY: eco-src

eco-src: $(ECO_STAMP)

# Copy the released trees and apply the patch, which must apply without fuzz or offset
$(ECO_STAMP): $(ECO_PATCH) $(shell find $(addprefix $(ROOT)/,$(ECO_TREES)) -type f)
	@echo "eco: applying $(notdir $(ECO_PATCH)) to a copy in $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp -a $(ECO_TREES) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH) | tee $(ECO_SRC)/patch.log
	! grep -qiE 'offset|fuzz|reject|failed' $(ECO_SRC)/patch.log
	touch $@

# The ECO's rules stay out of the inner make call that synthesizes the patched copy as a top
ifndef ECO_INNER

# Synthesis of the patched copy, with the same script and settings as the released top
ECO_BUILD := $(BUILD)/hoopoe_mre_eco
ECO_JSON  := $(ROOT)/designs/hoopoe_mre_eco.json
ECO_START := $(BUILD)/hoopoe_mre/final.odb
ECO_FLOW  := $(ROOT)/flow/eco
ECO_PREFIX := eco1_

.PHONY: eco-synth eco-patch eco-route eco-final eco-gds

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_STAMP)
	$(MAKE) --no-print-directory top-synth ECO_INNER=1 TOP_BUILD=$(ECO_BUILD) TOP_JSON=$(ECO_JSON)

# The edits: changed endpoints proven on the two synthesis netlists, their new cones, and the
# gates of the old cones that the routed database no longer needs
ECO_LEFS := $(CELL_LEFS) $(TOP_MACRO_LEFS)

$(ECO_BUILD)/eco/edits.tcl: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.odb $(ROOT)/scripts/eco_patch.py
	mkdir -p $(ECO_BUILD)/eco $(ECO_BUILD)/logs
	python3 $(ROOT)/scripts/eco_patch.py \
	  --released $(TOP_BUILD)/synth.v --released-registers $(TOP_BUILD)/synth_registers.tsv \
	  --patched $(ECO_BUILD)/synth.v --patched-registers $(ECO_BUILD)/synth_registers.tsv \
	  --routed $(TOP_BUILD)/final.v --lef $(ECO_LEFS) --liberty $(LIBS_SS) \
	  --work $(ECO_BUILD)/eco/compare --prefix $(ECO_PREFIX) \
	  --edits $@ --report $(ECO_BUILD)/eco/patch.rpt --removed $(ECO_BUILD)/eco/removed.tsv \
	  2>&1 | tee $(ECO_BUILD)/logs/eco_patch.log

eco-patch: $(ECO_BUILD)/eco/edits.tcl

# Layout stages of the ECO, from the released top's final database
ECO_ENV = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(ECO_BUILD),$(TOP_ENV)) \
  ECO_START=$(ECO_START) ECO_EDITS=$(ECO_BUILD)/eco/edits.tcl ECO_PREFIX=$(ECO_PREFIX)

eco_pnr = @mkdir -p $(ECO_BUILD)/logs && cd $(ECO_BUILD) && \
  env $(ECO_ENV) ECO_STAGE=$(ECO_STAGE) $(PNR) $(ECO_FLOW)/$(1).tcl 2>&1 | tee $(ECO_BUILD)/logs/$(1).log | grep -E '^flow:|Error|ERROR' ; \
  status=$${PIPESTATUS[0]} ; \
  python3 $(ROOT)/scripts/check_log.py --stage $(1) --status $$status $(PNR_LOG_CHECKS) $(ECO_BUILD)/logs/$(1).log

eco-route: $(ECO_BUILD)/eco_route.odb
eco-final: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco/edits.tcl $(ECO_START) $(ECO_FLOW)/route.tcl
	$(call eco_pnr,route)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco_route.odb $(ECO_FLOW)/final.tcl
	$(call eco_pnr,final)

# Merge the cells' and the released partition's layouts into the ECO's DEF
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(TOP_PARTITION_GDS) $(ROOT)/flow/common/def2gds.py
	cd $(ECO_BUILD) && $(KLAYOUT) -zz -r $(ROOT)/flow/common/def2gds.py \
	  -rd def=$(ECO_BUILD)/final.def -rd top=$(TOP_DESIGN) -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -rd gds="$(CELL_GDS) $(TOP_PARTITION_GDS)" \
	  -rd empty="$(TOP_MACROS) $(EGRESS_MACROS)" 2>&1 | tee $(ECO_BUILD)/logs/gds.log

endif

# Worst paths of an ECO stage on extracted wires
ECO_STAGE ?= final

ifndef ECO_INNER
eco-report:
	$(call eco_pnr,report)
endif
.PHONY: eco-report

# Own checks on the ECO's top with the released partition, and the four-state and trace checks
# of the patched copy
ECO_OWN_CHECKS := so-flat-timing so-clock-tree so-clock-slew so-slvt-share so-floorplan so-ir-sum so-scan-shift cell-count
ECO_BENCH_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')
ECO_BENCH_FILES = tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v tb/macros/fakeram_256x128.v \
  tb/macros/fakeregfile_32x46.v $(addprefix build/eco/src/tb/,mre_tb_pkg.sv hoopoe_mre_tb.sv mre_tb_desc_checks.sv mre_tb_count_preset.sv)

ifndef ECO_INNER
.PHONY: own-checks-eco
own-checks-eco: eco-src
	@status=0 ; \
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) SIGNOFF_TOP_OUT=$(BUILD)/signoff/hoopoe_mre_eco \
	  OWN_BUILD=$(BUILD)/own_checks/hoopoe_mre_eco OWN_COUNT_ARGS="--eco-prefix $(ECO_PREFIX)" || status=1 ; \
	sed -e '/^+/!s|^\(-y \)\{0,1\}|&build/eco/src/|' $(ECO_SRC)/tb/tb.f > $(ECO_SRC)/eco.f ; \
	XCHECK_LOG_DIR=$(ECO_BUILD)/tb scripts/xcheck.sh $(ECO_SRC)/eco.f || status=1 ; \
	$(MAKE) --no-print-directory trace-check BENCH_BUILD=$(BUILD)/bench_eco BENCH_RTL="$(ECO_BENCH_RTL)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" TRACE_MODEL=$(ECO_SRC)/model/check_trace.py || status=1 ; \
	echo "bench: counter_clear with the counter preset, which only the own build binds" ; \
	$(BUILD)/bench_eco/obj/Vhoopoe_mre_tb +test=counter_clear +period_ns=1 > $(BUILD)/bench_eco/counter_clear.log 2>&1 \
	  && grep -q 'DROP_COUNT saturated and cleared' $(BUILD)/bench_eco/counter_clear.log \
	  && grep -q 'ERROR_COUNT saturated and cleared' $(BUILD)/bench_eco/counter_clear.log \
	  && grep -q '^BENCH PASS' $(BUILD)/bench_eco/counter_clear.log \
	  && echo "bench: counter_clear PASS, both saturated counters cleared" \
	  || { echo "bench: counter_clear FAIL, see $(BUILD)/bench_eco/counter_clear.log" ; status=1 ; } ; \
	if [ $$status -ne 0 ]; then echo "own-checks-eco: one or more checks failed" ; exit 1 ; fi ; \
	echo "own-checks-eco: every own check passed on the ECO's top"
endif

# Picture of the changed region for the run record
ECO_PICTURE := $(ROOT)/runs/pictures/hoopoe_mre_eco_region.png

ifndef ECO_INNER
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.odb $(ROOT)/scripts/eco_picture.py
	python3 $(ROOT)/scripts/eco_picture.py --start $(TOP_BUILD)/final.def --final $(ECO_BUILD)/final.def \
	  --lef $(CELL_LEFS) --title "Counter-clear ECO of the top" --out $(ECO_PICTURE)
endif

# Show the edit search failing on a patch that changes nothing, and on a cut netlist
ifndef ECO_INNER
.PHONY: eco-patch-bad
ECO_BAD := $(ECO_BUILD)/bad

eco_patch_bad = python3 $(ROOT)/scripts/eco_patch.py --released $(TOP_BUILD)/synth.v --released-registers $(TOP_BUILD)/synth_registers.tsv \
  --patched $(1) --patched-registers $(TOP_BUILD)/synth_registers.tsv --routed $(TOP_BUILD)/final.v --lef $(ECO_LEFS) \
  --liberty $(LIBS_SS) --work $(ECO_BAD)/compare --edits $(ECO_BAD)/edits.tcl --report $(ECO_BAD)/patch.rpt --removed $(ECO_BAD)/removed.tsv

eco_bad_expect = { $(call eco_patch_bad,$(2)) > $(ECO_BAD)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(ECO_BAD)/$(1).log && [ ! -e $(ECO_BAD)/edits.tcl ]; then \
  echo "eco-patch-bad: $(1) failed as expected: $$(grep 'FAIL' $(ECO_BAD)/$(1).log | head -1)"; \
  else echo "eco-patch-bad: $(1) did not fail on '$(3)' (exit $$status); see $(ECO_BAD)/$(1).log"; failed=1; fi; }

eco-patch-bad: $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.odb
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@head -c 200000 $(TOP_BUILD)/synth.v > $(ECO_BAD)/cut.v
	@failed=0; \
	$(call eco_bad_expect,unchanged,$(TOP_BUILD)/synth.v,FAIL no endpoint changed); \
	$(call eco_bad_expect,cut,$(ECO_BAD)/cut.v,FAIL .*unparsed statement); \
	exit $$failed
endif
