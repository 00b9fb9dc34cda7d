# Mapping of the metal-only change onto spares: proof, counts and timing estimate before layout

METAL_EDITS    := $(ROOT)/flow/metal/edits.tsv
METAL_MAP_DIR  := $(BUILD)/hoopoe_mre_metal/map
METAL_REGISTER := u_reg_core.drop_seen

metal_map = python3 $(ROOT)/scripts/metal_map.py --start $(BUILD)/hoopoe_mre_eco/final.v \
  --start-registers $(BUILD)/hoopoe_mre_eco/synth_registers.tsv \
  --patched $(BUILD)/hoopoe_mre_metal/synth.v --patched-registers $(BUILD)/hoopoe_mre_metal/synth_registers.tsv \
  --spares $(BUILD)/hoopoe_mre/spares.tsv --register $(METAL_REGISTER) --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) \
  --liberty $(LIBS_SS) --edits $(1) --work $(2) --report $(3)

.PHONY: metal-map metal-map-bad metal-estimate

# Prove the edit list against the synthesized patched copy
metal-map: $(METAL_MAP_DIR)/map.rpt

$(METAL_MAP_DIR)/map.rpt: $(METAL_EDITS) $(ROOT)/scripts/metal_map.py $(BUILD)/hoopoe_mre_metal/synth.v \
    $(BUILD)/hoopoe_mre_eco/final.odb
	@mkdir -p $(METAL_MAP_DIR)
	$(call metal_map,$(METAL_EDITS),$(METAL_MAP_DIR)/compare,$@.tmp) 2>&1 | tee $(METAL_MAP_DIR)/map.log
	mv $@.tmp $@

# Show the proof failing on an edit list with one input on the wrong net
metal-map-bad: $(BUILD)/hoopoe_mre_metal/synth.v $(BUILD)/hoopoe_mre_eco/final.odb
	@rm -rf $(METAL_MAP_DIR)/bad && mkdir -p $(METAL_MAP_DIR)/bad
	@sed -e 's/^\(spare_19_nor1\tB\t\)_03809_$$/\1_03806_/' $(METAL_EDITS) > $(METAL_MAP_DIR)/bad/edits.tsv
	@! cmp -s $(METAL_EDITS) $(METAL_MAP_DIR)/bad/edits.tsv || { echo "metal-map-bad: the bad edit list equals the good one"; exit 1; }
	@if $(call metal_map,$(METAL_MAP_DIR)/bad/edits.tsv,$(METAL_MAP_DIR)/bad/compare,$(METAL_MAP_DIR)/bad/map.rpt) \
	    > $(METAL_MAP_DIR)/bad/map.log 2>&1 ; then \
	  echo "metal-map-bad: the proof passed a wrong edit list, see $(METAL_MAP_DIR)/bad/map.log" ; exit 1 ; \
	elif grep -q 'response\[3\]) not proven' $(METAL_MAP_DIR)/bad/map.log ; then \
	  echo "metal-map-bad: failed as expected: $$(grep FAIL $(METAL_MAP_DIR)/bad/map.log)" ; \
	else echo "metal-map-bad: failed without naming response[3], see $(METAL_MAP_DIR)/bad/map.log" ; exit 1 ; fi

# Hold and setup of the new paths at FF and SS, with wires estimated from placement
METAL_ESTIMATE := $(BUILD)/hoopoe_mre_metal/estimate.rpt

metal-estimate: $(METAL_ESTIMATE)

$(METAL_ESTIMATE): $(METAL_EDITS) $(ROOT)/flow/metal/estimate.tcl $(BUILD)/hoopoe_mre_eco/final.odb
	@mkdir -p $(dir $@)logs
	cd $(BUILD)/hoopoe_mre_eco && env $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(BUILD)/hoopoe_mre_eco,$(TOP_ENV)) \
	  METAL_EDITS=$(METAL_EDITS) METAL_ESTIMATE=$@.tmp $(PNR) $(ROOT)/flow/metal/estimate.tcl 2>&1 \
	  | tee $(dir $@)logs/estimate.log | grep -E '^flow:|Error|ERROR' ; status=$${PIPESTATUS[0]} ; \
	  python3 $(ROOT)/scripts/check_log.py --stage estimate --status $$status $(PNR_LOG_CHECKS) $(dir $@)logs/estimate.log
	mv $@.tmp $@
