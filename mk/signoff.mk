# Sign-off of both levels and the project's own checks

SIGNOFF_CMD := signoff
SO_LEVELS   := mre_egress hoopoe_mre

CI_TARGETS += ci-bench ci-early-top ci-gating-proof

.PHONY: signoff signoff-egress signoff-top ci-bench ci-early-top ci-gating-proof

# Rebuild both levels of each speed grade to GDS, sign off the partition and then the top, check the
# partition pins' arrivals against their budgets, write the storm IR reports, run the own checks on
# the top, the spare reach at 20 um on both levels and the proof of both gated netlists against
# release 1.2; then, once for the RTL, counter_clear with the counter preset and the proof of the
# folded register core. Each grade builds in folders of its own (build/NAME and build/NAME_1100).
# Every step runs even after a failure, so that one run shows every miss; the target fails at the end.
SIGNOFF_GRADES ?= $(GRADES)

signoff:
	@status=0 ; \
	for grade in $(SIGNOFF_GRADES) ; do \
	  echo "signoff: speed grade $$grade" ; \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1 ; \
	done ; \
	$(MAKE) --no-print-directory counter-preset || status=1 ; \
	$(MAKE) --no-print-directory fold-proof || status=1 ; \
	if [ $$status -ne 0 ]; then echo "signoff: one or more steps failed" ; exit 1 ; fi ; \
	echo "signoff: every level of every grade and every own check passed"

# One grade: both levels, their sign-off and the grade's own checks
.PHONY: signoff-grade
signoff-grade:
	@status=0 ; \
	$(MAKE) --no-print-directory egress-final egress-views || status=1 ; \
	$(MAKE) --no-print-directory signoff-egress || status=1 ; \
	$(MAKE) --no-print-directory top-final || status=1 ; \
	$(MAKE) --no-print-directory signoff-top || status=1 ; \
	$(MAKE) --no-print-directory top-arrivals || status=1 ; \
	$(MAKE) --no-print-directory -k ir-report || status=1 ; \
	$(MAKE) --no-print-directory -k own-checks || status=1 ; \
	$(MAKE) --no-print-directory spare-reach || status=1 ; \
	$(MAKE) --no-print-directory gating-proof || status=1 ; \
	if [ $$status -ne 0 ]; then echo "signoff: grade $(GRADE): one or more steps failed" ; exit 1 ; fi ; \
	echo "signoff: grade $(GRADE): both levels and every own check passed"

signoff-egress: macro-views
	@echo "signoff: $(EGRESS_LEVEL)"
	$(SIGNOFF_CMD) run signoff/$(EGRESS_LEVEL).toml

signoff-top: macro-views
	@echo "signoff: $(TOP_LEVEL)"
	$(SIGNOFF_CMD) run signoff/$(TOP_LEVEL).toml

# Continuous integration: the lock, the design descriptions and the bench of both levels, with
# coverage and mutants at the top
ci-bench:
	@echo "ci: lock, design and bench of mre_egress"
	$(SIGNOFF_CMD) run signoff/mre_egress.toml --only $(CI_EGRESS_CHECKS) --out $(BUILD)/ci/so_egress
	@echo "ci: lock, design, bench, coverage and mutants of hoopoe_mre"
	$(SIGNOFF_CMD) run signoff/hoopoe_mre.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/ci/so_top

CI_EGRESS_CHECKS  ?= lock,design,bench
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

# Early sign-off of the top on its synthesized netlist, with the placed partition's views
CI_TOP_BUILD := $(BUILD)/ci/hoopoe_mre
ci-early-top: $(BUILD)/mre_egress/views_place/mre_egress.lef
	@echo "ci: synthesis of hoopoe_mre against the placed partition"
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(CI_TOP_BUILD) TOP_PARTITION_VIEWS=$(BUILD)/mre_egress/views_place
	@echo "ci: early sign-off of hoopoe_mre"
	$(SIGNOFF_CMD) run signoff/hoopoe_mre.toml --early $(CI_TOP_BUILD)/synth.v -D egress_views=build/mre_egress/views_place

# The gating proof on the synthesized partition and on the early top's netlist
ci-gating-proof: ci-early-top
	$(MAKE) --no-print-directory gating-proof TOP_BUILD=$(CI_TOP_BUILD) TOP_PARTITION_VIEWS=$(BUILD)/mre_egress/views_place

# Memory views whose power is only the specification's per-macro figure (power.macro_mw)
MACRO_VIEWS := $(BUILD)/views/macros
MACRO_VIEW_NAMES := fakeram_256x128 fakeregfile_32x46 fakeram_256x64 fakeregfile_64x64

.PHONY: macro-views
macro-views: $(foreach m,$(MACRO_VIEW_NAMES),$(MACRO_VIEWS)/$(m).lib)

$(MACRO_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(ROOT)/scripts/macro_power_views.py
	python3 $(ROOT)/scripts/macro_power_views.py --out $(MACRO_VIEWS) $<

# Every sign-off run reads the memory views
egress-early ci-bench ci-early-top: macro-views
