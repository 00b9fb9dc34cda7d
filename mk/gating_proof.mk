# Proof that the clock-gated netlists equal release 1.2, register by register

GATING_RELEASE  := 3aeb011
GATING_REG_CORE := rtl/top/mre_reg_core.sv
GATING_BUILD   := $(BUILD)/gating_proof$(GRADE_SUFFIX)
GATING_SOURCE  := $(GATING_BUILD)/release
GATING_BAD     := $(GATING_BUILD)/bad
GATING_WALL    ?= 900

# Settings of each level, as its synthesis has them
gating_egress = --top $(EGRESS_TOP) --sdc $(EGRESS_SDC) --effort $(SYNTH_EFFORT) \
  --macro-libs $(EGRESS_MACRO_LIBS) --macro-lefs $(EGRESS_MACRO_LEFS) --clocks clk
# Each frame FIFO entry is a register of its own in release 2.0, under its generate block's name
gating_top = --top $(TOP_DESIGN) --sdc $(TOP_SDC) --effort $(TOP_SYNTH_EFFORT) \
  --macro-libs $(TOP_MACRO_LIBS) $(call TOP_PARTITION_LIB,SS) --macro-lefs $(TOP_MACRO_LEFS) --clocks clk mgmt_clk \
  --rename 'u_frame_fifo\.entry\[(\d+)\]\[(\d+)\]' 'u_frame_fifo.g_entry[\1].word[\2]'

# One proof; arguments: name, level settings, folder of the netlist, RTL that the netlist was built from
gating_proof = python3 $(ROOT)/tools/equiv_gating.py --name $(1) $(2) \
  --netlist $(3)/synth.v --registers $(3)/synth_registers.tsv --newer-than $(4) \
  --workdir $(GATING_BUILD)/$(1) --release $(GATING_SOURCE) --release-label "release 1.2 ($(GATING_RELEASE)) with the register core of the checkout" \
  --libs $(LIBS_SS) --dont-use "$(DONT_USE_SYNTH)" --synth-script $(SYNTH_SCRIPT) \
  --scan-enable scan_en --scan-out scan_out --threads $(THREADS) --wall $(GATING_WALL)

.PHONY: gating-release gating-proof gating-proof-bad

# Take release 1.2's RTL from its commit, never from the working tree, apply release 4.1's register
# port change and lay the register core of the checkout over it. That file is not gated and did not
# change from release 1.2 to 2.2, and since release 3.0 it holds the counter clear and DROP_SEEN, so
# the proof still compares gating alone. The change's hunks land a few lines from where they stand
# in release 3.0, so this patch is allowed an offset, but no fuzz.
gating-release:
	@echo "gating-proof: RTL of release 1.2 from commit $(GATING_RELEASE), with $(REFERENCE_PATCH) and $(GATING_REG_CORE) of the checkout"
	@rm -rf $(GATING_SOURCE) && mkdir -p $(GATING_SOURCE)
	@git -C $(ROOT) archive $(GATING_RELEASE) rtl designs | tar -x -C $(GATING_SOURCE)
	@test -f $(GATING_SOURCE)/$(GATING_REG_CORE) || { echo "gating-proof: FAIL, release 1.2 has no $(GATING_REG_CORE)"; exit 1; }
	@cd $(GATING_SOURCE) && patch -p1 -F0 -N --no-backup-if-mismatch < $(ROOT)/$(REFERENCE_PATCH) > $(GATING_SOURCE)/patch.log 2>&1 \
	  && ! grep -qiE 'fuzz|reject|failed|ignored' $(GATING_SOURCE)/patch.log || \
	  { cat $(GATING_SOURCE)/patch.log; echo "gating-proof: FAIL, $(REFERENCE_PATCH) did not apply to release 1.2"; exit 1; }
	@cp $(ROOT)/$(GATING_REG_CORE) $(GATING_SOURCE)/$(GATING_REG_CORE)

# Prove both levels from the netlists where their synthesis left them. The top holds the
# partitions and memories as boxes, compared at their pins.
gating-proof: gating-release
	@status=0 ; \
	$(call gating_proof,mre_egress,$(gating_egress),$(EGRESS_BUILD),$(EGRESS_RTL)) || status=1 ; \
	$(call gating_proof,hoopoe_mre,$(gating_top),$(TOP_BUILD),$(TOP_RTL)) || status=1 ; \
	if [ $$status -eq 0 ]; then echo "gating-proof: PASS at both levels"; \
	else echo "gating-proof: FAIL, see the reports in $(GATING_BUILD)"; fi ; \
	exit $$status

# Plant a fault in a copy of the RTL, synthesize it apart, and see the proof fail on it. The
# gate of a port's eg_data loses its held term, so the upper half of a word is never shown.
gating_bad_rtl = $(patsubst $(ROOT)/%,$(GATING_BAD)/%,$(EGRESS_RTL))
gating_bad_line = assign data_load = ~rst_q | push

gating-proof-bad: gating-release
	@echo "gating-proof-bad: eg_data clock gate without its held term, in a copy of the RTL"
	@rm -rf $(GATING_BAD) && mkdir -p $(GATING_BAD)/synth && cp -r $(ROOT)/rtl $(GATING_BAD)/rtl
	@sed -i 's/^  $(gating_bad_line) | held;$$/  $(gating_bad_line);/' $(GATING_BAD)/rtl/egress/mre_eg_out.sv
	@grep -q '^  $(gating_bad_line);$$' $(GATING_BAD)/rtl/egress/mre_eg_out.sv || \
	  { echo "gating-proof-bad: FAIL, the fault could not be planted"; exit 1; }
	@echo "gating-proof-bad: synthesis of the faulty copy"
	@cd $(GATING_BAD)/synth && env THREADS=$(THREADS) SYNTH_TOP=$(EGRESS_TOP) SYNTH_OUT_DIR=$(GATING_BAD)/synth \
	  SYNTH_RTL="$(gating_bad_rtl)" SYNTH_SDC=$(EGRESS_SDC) SYNTH_LIBS="$(LIBS_SS)" \
	  MACRO_LIBS="$(EGRESS_MACRO_LIBS)" MACRO_LEFS="$(EGRESS_MACRO_LEFS)" \
	  DONT_USE_CELLS="$(DONT_USE_SYNTH)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTHESIZE) > $(GATING_BAD)/synth.log 2>&1 || \
	  { echo "gating-proof-bad: FAIL, synthesis of the copy failed, see $(GATING_BAD)/synth.log"; exit 1; }
	@status=0 ; \
	$(call gating_proof,bad_eg_data,$(gating_egress),$(GATING_BAD)/synth,$(gating_bad_rtl)) || status=$$? ; \
	report=$(GATING_BUILD)/bad_eg_data/report.txt ; \
	if [ $$status -ne 0 ] && grep -q '^Result: FAILED' $$report && grep -q '^  differs: .*u_out\.eg_data' $$report; then \
	  echo "gating-proof-bad: PASS, the proof fails on eg_data as it should"; \
	else echo "gating-proof-bad: FAIL, the proof did not fail on eg_data (exit $$status), see $$report"; exit 1; fi
