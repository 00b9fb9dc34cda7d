# Metal-only change of the ECO's top: start check, edits, route of the changed nets and final views

# The fragment is read before the top's, so its file names stand on BUILD alone. The start is the
# counter-clear ECO's final database, made by its own rules, and the digest check refuses it unless
# it is release 2.1's.
METAL_BUILD     ?= $(BUILD)/hoopoe_mre_metal
METAL_LOGS       = $(METAL_BUILD)/logs
METAL_FLOW      := $(ROOT)/flow/metal
METAL_EDITS     ?= $(METAL_FLOW)/edits.tsv
METAL_DIGEST    := $(METAL_FLOW)/start.digest
METAL_START_DIR := $(BUILD)/hoopoe_mre_eco
METAL_START_DEF := $(METAL_START_DIR)/final.def
METAL_SPARES    := $(BUILD)/hoopoe_mre/spares.tsv
METAL_PARTITION_GDS := $(BUILD)/mre_egress/final.gds
METAL_DIGEST_ARGS    = --lef $(TECH_LEF)

ifndef ECO_INNER

.PHONY: metal-digest metal-start metal-start-bad metal-edit metal-route metal-final metal-gds metal-report \
  metal-spare-check-bad

# The committed digest of release 2.1's ECO top, made again only when that release changes
metal-digest:
	cd $(ROOT) && python3 scripts/def_digest.py $(METAL_DIGEST_ARGS) build/hoopoe_mre_eco/final.def \
	  --out flow/metal/start.digest --command "make metal-digest from build/hoopoe_mre_eco/final.def of release 2.1"

# Refuse a start whose cells, connections or shapes differ from release 2.1's, before any edit
metal-start: $(METAL_BUILD)/start.ok

$(METAL_BUILD)/start.ok: $(METAL_START_DIR)/final.odb $(METAL_DIGEST) $(ROOT)/scripts/def_digest.py
	mkdir -p $(METAL_LOGS)
	python3 $(ROOT)/scripts/def_digest.py $(METAL_DIGEST_ARGS) $(METAL_START_DEF) --check $(METAL_DIGEST) \
	  2>&1 | tee $(METAL_LOGS)/start.log
	touch $@

# Show the start check refusing a copy of the start with one filler moved by one site
METAL_BAD := $(METAL_BUILD)/start_bad

metal-start-bad: $(METAL_START_DEF) $(METAL_DIGEST)
	@rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)
	@awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	  inside && !moved && $$1 == "-" && $$2 ~ /^FILLER_/ && $$5 == "PLACED" { $$7 += 54; moved = $$2 } \
	  { print } END { print moved > "$(METAL_BAD)/moved.txt" }' $(METAL_START_DEF) > $(METAL_BAD)/start.def
	@echo "metal-start-bad: moved $$(cat $(METAL_BAD)/moved.txt) by one site in $(METAL_BAD)/start.def"
	@python3 $(ROOT)/scripts/def_digest.py $(METAL_DIGEST_ARGS) $(METAL_BAD)/start.def --check $(METAL_DIGEST) \
	  > $(METAL_BAD)/check.log 2>&1 ; status=$$? ; grep -E '^(start refused|def_digest: FAIL)' $(METAL_BAD)/check.log ; \
	  if [ $$status -ne 0 ] && grep -q '^start refused: item cells differs' $(METAL_BAD)/check.log ; then \
	    echo "metal-start-bad: PASS the start check refuses the moved cell" ; \
	  else echo "metal-start-bad: FAIL the start check took the moved cell (exit $$status), see $(METAL_BAD)/check.log" ; exit 1 ; fi

# Layout stages, each from the one before; the env is the top's with the metal build folder
METAL_ENV = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(METAL_BUILD),$(TOP_ENV)) \
  METAL_START=$(METAL_START_DIR)/final.odb METAL_START_DEF=$(METAL_START_DEF) METAL_EDITS=$(METAL_EDITS) \
  METAL_DIGEST=$(METAL_DIGEST) \
  SPARE_RECORD=$(METAL_SPARES) METAL_STAGE=$(METAL_STAGE) METAL_ENDPOINTS="$(METAL_ENDPOINTS)"

metal_pnr = @mkdir -p $(METAL_LOGS) && cd $(METAL_BUILD) && \
  env $(METAL_ENV) $(PNR) $(METAL_FLOW)/$(1).tcl 2>&1 | tee $(METAL_LOGS)/$(1).log \
  | grep -E '^(flow|def_digest|metal_hold_def|metal_splice_def|start refused):|Error|ERROR' ; \
  status=$${PIPESTATUS[0]} ; \
  python3 $(ROOT)/scripts/check_log.py --stage $(1) --status $$status $(PNR_LOG_CHECKS) $(METAL_LOGS)/$(1).log

metal-edit:  $(METAL_BUILD)/metal_edit.odb
metal-route: $(METAL_BUILD)/metal_route.odb
metal-final: $(METAL_BUILD)/final.odb

$(METAL_BUILD)/metal_edit.odb: $(METAL_BUILD)/start.ok $(METAL_EDITS) $(METAL_FLOW)/edit.tcl $(METAL_SPARES) \
    $(ROOT)/flow/common/spares.tcl $(ROOT)/scripts/def_digest.py
	$(call metal_pnr,edit)

$(METAL_BUILD)/metal_route.odb: $(METAL_BUILD)/metal_edit.odb $(METAL_FLOW)/route.tcl \
    $(ROOT)/scripts/metal_hold_def.py $(ROOT)/scripts/metal_splice_def.py $(ROOT)/scripts/def_digest.py
	$(call metal_pnr,route)

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/metal_route.odb $(METAL_FLOW)/final.tcl $(ROOT)/flow/common/spares.tcl \
    $(ROOT)/flow/common/clocks.tcl $(ROOT)/scripts/def_digest.py
	$(call metal_pnr,final)

# Merge the cells' and the released partition's layouts into the metal top's DEF
metal-gds: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb $(METAL_PARTITION_GDS) $(ROOT)/flow/common/def2gds.py
	cd $(METAL_BUILD) && $(KLAYOUT) -zz -r $(ROOT)/flow/common/def2gds.py \
	  -rd def=$(METAL_BUILD)/final.def -rd top=$(TOP_DESIGN) -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -rd gds="$(CELL_GDS) $(METAL_PARTITION_GDS)" \
	  -rd empty="$(TOP_MACROS) $(EGRESS_MACROS)" 2>&1 | tee $(METAL_LOGS)/gds.log

# Worst paths of a saved stage on extracted wires (METAL_STAGE=metal_route or final), and the paths
# into the pins that METAL_ENDPOINTS names
METAL_STAGE ?= final

metal-report:
	$(call metal_pnr,report)

# Show the stage's spare check failing on the edited layout with one unused spare moved by a site
metal-spare-check-bad: $(METAL_BUILD)/metal_edit.odb
	@mkdir -p $(METAL_BUILD)/spare_check_bad
	@cd $(METAL_BUILD)/spare_check_bad && env $(METAL_ENV) BUILD_DIR=$(METAL_BUILD)/spare_check_bad \
	  SPARE_DB=$(METAL_BUILD)/metal_edit.odb USED_SPARES=$(METAL_BUILD)/used_spares.txt \
	  $(PNR) $(ROOT)/scripts/metal_spare_check_bad.tcl > $(METAL_BUILD)/spare_check_bad/check.log 2>&1 ; \
	  status=$$? ; grep -E '^(flow|metal_spare_check_bad):' $(METAL_BUILD)/spare_check_bad/check.log ; \
	  [ $$status -eq 0 ] && grep -q '^metal_spare_check_bad: PASS' $(METAL_BUILD)/spare_check_bad/check.log

endif

# Picture of the change for the run record
METAL_PICTURE := $(ROOT)/runs/pictures/hoopoe_mre_metal_change.png

ifndef ECO_INNER
.PHONY: metal-picture
metal-picture: $(METAL_BUILD)/final.odb $(ROOT)/scripts/metal_picture.py
	python3 $(ROOT)/scripts/metal_picture.py --final $(METAL_BUILD)/final.def --used $(METAL_BUILD)/used_spares.txt \
	  --changed $(METAL_BUILD)/changed_nets.txt --lef $(CELL_LEFS) --title "Metal-only change of the top" --out $(METAL_PICTURE)
endif
