# Sign-off of both levels and the project's own checks

SIGNOFF_CMD := signoff
SO_LEVELS   := mre_egress hoopoe_mre hoopoe_mre_eco hoopoe_mre_metal

CI_TARGETS += ci-bench ci-early-top ci-gating-proof

.PHONY: signoff signoff-build signoff-egress signoff-top signoff-eco signoff-metal ci-bench ci-early-top ci-gating-proof

# Rebuild every level to GDS, sign off the partition and then the top, make the ECO on the top's
# final database and sign it off, prove the metal-only change's edit list, make the change on the
# ECO's final database and sign it off against the synthesized copy with both patches, write the
# storm IR reports, then run the own checks on the released top, the ECO's and the metal top,
# report the spare reach after the change and the masks that it changes, and prove both gated
# netlists equal to release 1.2.
# Every step runs even after a failure, so that one run shows every miss; the target fails at the end.
signoff:
	@status=0 ; \
	$(MAKE) --no-print-directory egress-final egress-views || status=1 ; \
	$(MAKE) --no-print-directory signoff-egress || status=1 ; \
	$(MAKE) --no-print-directory top-final || status=1 ; \
	$(MAKE) --no-print-directory signoff-top || status=1 ; \
	$(MAKE) --no-print-directory eco-final eco-gds || status=1 ; \
	$(MAKE) --no-print-directory signoff-eco || status=1 ; \
	$(MAKE) --no-print-directory metal-map metal-final metal-gds || status=1 ; \
	$(MAKE) --no-print-directory signoff-metal || status=1 ; \
	$(MAKE) --no-print-directory -k ir-report || status=1 ; \
	$(MAKE) --no-print-directory -k own-checks || status=1 ; \
	$(MAKE) --no-print-directory own-checks-eco || status=1 ; \
	$(MAKE) --no-print-directory own-checks-metal || status=1 ; \
	$(MAKE) --no-print-directory spare-reach-metal metal-masks || status=1 ; \
	$(MAKE) --no-print-directory gating-proof || status=1 ; \
	if [ $$status -ne 0 ]; then echo "signoff: one or more steps failed" ; exit 1 ; fi ; \
	echo "signoff: every level and every own check passed"

signoff-egress: macro-views
	@echo "signoff: mre_egress"
	$(SIGNOFF_CMD) run signoff/mre_egress.toml

signoff-top: macro-views
	@echo "signoff: hoopoe_mre"
	$(SIGNOFF_CMD) run signoff/hoopoe_mre.toml

signoff-eco: macro-views eco-src
	@echo "signoff: hoopoe_mre_eco"
	$(SIGNOFF_CMD) run signoff/hoopoe_mre_eco.toml

signoff-metal: macro-views metal-src metal-synth
	@echo "signoff: hoopoe_mre_metal"
	$(SIGNOFF_CMD) run signoff/hoopoe_mre_metal.toml

# Continuous integration: the lock, the design descriptions, the bench, coverage and mutants on the RTL,
# then the lock, design and bench of the ECO's patched copy and of the copy with both patches
ci-bench: eco-src metal-src
	@echo "ci: lock, design and bench of both levels"
	$(SIGNOFF_CMD) run signoff/mre_egress.toml --only lock,design --out $(BUILD)/ci/so_egress
	$(SIGNOFF_CMD) run signoff/hoopoe_mre.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/ci/so_top
	@echo "ci: lock, design and bench of the ECO's patched copy"
	$(SIGNOFF_CMD) run signoff/hoopoe_mre_eco.toml --only lock,design,bench --out $(BUILD)/ci/so_eco
	@echo "ci: lock, design and bench of the copy with both patches"
	$(SIGNOFF_CMD) run signoff/hoopoe_mre_metal.toml --only lock,design,bench --out $(BUILD)/ci/so_metal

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
