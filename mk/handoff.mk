# Hand-off views of both levels

# The fragments are read in name order, before mk/top.mk, so the top's folder is named here. A
# release hands over the top as the main flow routes it beside the released partition.
# Each grade hands over into folders of its own.
HANDOFF_TOP_BUILD ?= $(BUILD)/hoopoe_mre$(GRADE_SUFFIX)

TOP_VIEWS         := $(HANDOFF_TOP_BUILD)/views
HANDOFF           := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_CHECKS    := $(BUILD)/handoff_checks$(GRADE_SUFFIX)
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift

# Build folder of each level, the views of one mode in it, and the name of one corner's Liberty
HANDOFF_BUILD_mre_egress = $(EGRESS_BUILD)
HANDOFF_BUILD_hoopoe_mre = $(HANDOFF_TOP_BUILD)
view_dir  = $(HANDOFF_BUILD_$(1))/views$(if $(filter-out func,$(2)),_$(2))
view_name = $(1)$(if $(filter-out func,$(2)),_$(2))_$(3).lib

.PHONY: top-views egress-shift-views top-shift-views handoff-sdc handoff handoff-bad

top-views: $(TOP_VIEWS)/hoopoe_mre.lef

# Views of the routed top, one corner a session, over the partition's view of the same corner
$(TOP_VIEWS)/hoopoe_mre.lef: $(HANDOFF_TOP_BUILD)/final.odb $(ROOT)/flow/top/views.tcl $(ROOT)/flow/top/bumps.csv \
    $(EGRESS_BUILD)/views/mre_egress.lef
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call top_view,$$corner) || exit 1; \
	done

top_view = echo "top: views $(1)" && mkdir -p $(TOP_VIEWS) $(HANDOFF_TOP_BUILD)/logs && cd $(HANDOFF_TOP_BUILD) && \
  env $(TOP_ENV) BUILD_DIR=$(HANDOFF_TOP_BUILD) VIEW_CORNER=$(1) BUMP_MAP=$(ROOT)/flow/top/bumps.csv $(PNR) $(TOP_FLOW)/views.tcl 2>&1 | tee $(HANDOFF_TOP_BUILD)/logs/views_$(1).log | { grep -E '^flow:|Error|ERROR' || true; } ; \
  python3 $(ROOT)/scripts/check_log.py --stage views --status $${PIPESTATUS[0]} $(PNR_LOG_CHECKS) $(HANDOFF_TOP_BUILD)/logs/views_$(1).log

# Timing views of mode shift, one corner a session, in a folder of their own beside the functional
# views. The top's are written over the partition's shift view of the same corner.
egress-shift-views: $(call view_dir,mre_egress,shift)/$(call view_name,mre_egress,shift,FF)
top-shift-views: $(call view_dir,hoopoe_mre,shift)/$(call view_name,hoopoe_mre,shift,FF)

# Arguments: level, mode, corner, the level's environment, its own constraints of the mode
mode_view = ( echo "$(1): $(2) views $(3)" && mkdir -p $(HANDOFF_BUILD_$(1))/logs && cd $(HANDOFF_BUILD_$(1)) && \
  env $(4) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=$(5) VIEW_OUT=$(call view_dir,$(1),$(2)) \
  $(PNR) $(ROOT)/flow/common/mode_views.tcl 2>&1 | tee $(HANDOFF_BUILD_$(1))/logs/views_$(2)_$(3).log | { grep -E '^flow:|Error|ERROR' || true; } ; \
  python3 $(ROOT)/scripts/check_log.py --stage views --status $${PIPESTATUS[0]} $(PNR_LOG_CHECKS) $(HANDOFF_BUILD_$(1))/logs/views_$(2)_$(3).log )

$(call view_dir,mre_egress,shift)/$(call view_name,mre_egress,shift,FF): $(EGRESS_BUILD)/final.odb $(EGRESS_SHIFT) \
    $(ROOT)/flow/common/mode_views.tcl $(ROOT)/flow/common/setup.tcl
	@$(foreach corner,$(HANDOFF_CORNERS),$(call mode_view,mre_egress,shift,$(corner),$(EGRESS_ENV),$(EGRESS_SHIFT)) &&) true

$(call view_dir,hoopoe_mre,shift)/$(call view_name,hoopoe_mre,shift,FF): $(HANDOFF_TOP_BUILD)/final.odb $(ROOT)/constraints/hoopoe_mre.shift.sdc \
    $(ROOT)/flow/common/mode_views.tcl $(ROOT)/flow/common/setup.tcl $(call view_dir,mre_egress,shift)/$(call view_name,mre_egress,shift,FF)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call mode_view,hoopoe_mre,shift,$(corner),$(TOP_ENV) BUILD_DIR=$(HANDOFF_TOP_BUILD) \
	  LIBS_$(corner)="$(LIBS_$(corner)) $(call view_dir,mre_egress,shift)/$(call view_name,mre_egress,shift,$(corner))",$(TOP_SHIFT)) &&) true

# Memories that each level's netlist and constraints name; the top reads the partition as a block
HANDOFF_MEMORIES_mre_egress := fakeram_256x128 fakeregfile_32x46
HANDOFF_MEMORIES_hoopoe_mre := fakeram_256x64 fakeregfile_64x64
handoff_memory_lefs = $(foreach m,$(HANDOFF_MEMORIES_$(1)),$(LEF_DIR)/$(m).lef)
handoff_memory_libs = $(foreach m,$(HANDOFF_MEMORIES_$(1)),$(LIB_DIR)/$(m).lib)
HANDOFF_BLOCKS_mre_egress :=
HANDOFF_BLOCKS_hoopoe_mre := mre_egress

# Each corner's cell Liberty with the blocks' built views of one mode; arguments: level, mode
corner_libs = $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(LIBS_$(corner)) \
  $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(call view_dir,$(b),$(2))/$(call view_name,$(b),$(2),$(corner)))")

# Self-contained constraints of each level and mode: the project's file as the timer reads it on
# the final netlist and parasitics, written back as plain commands. The joint file is written with
# every corner loaded, and each corner's file with that corner alone, since a port budget takes the
# register nearest the mean clock arrival of the corners loaded as its reference pin.
handoff_sdc_file = $(HANDOFF_BUILD_$(1))/sdc/$(1).$(2)$(if $(3),.$(3)).sdc
handoff-sdc: $(foreach level,mre_egress hoopoe_mre,$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_sdc_file,$(level),$(mode)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_file,$(level),$(mode),$(corner)))))

# Arguments: level, mode, and the corner of a one-corner file or nothing for the joint file
define handoff_sdc_rule
$(call handoff_sdc_file,$(1),$(2),$(3)): $(HANDOFF_BUILD_$(1))/final.odb $(ROOT)/constraints/$(1).$(2).sdc $(ROOT)/scripts/handoff_sdc.tcl \
    $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(EGRESS_BUILD)/views/$(b).lef $(call view_dir,$(b),$(2))/$(call view_name,$(b),$(2),FF))
	@echo "$(1): self-contained $(2) constraints$(if $(3), at $(3))"
	@mkdir -p $(HANDOFF_BUILD_$(1))/logs && cd $(HANDOFF_BUILD_$(1)) && \
	  env SDC_DESIGN=$(1) SDC_CORNERS="$(or $(3),$(HANDOFF_CORNERS))" SDC_OUT=$$@ SDC_SOURCE=$(ROOT)/constraints/$(1).$(2).sdc \
	  SDC_NETLIST=$(HANDOFF_BUILD_$(1))/final.v SDC_SPEF=$(HANDOFF_BUILD_$(1))/final.spef \
	  SDC_MACRO_LEFS="$$(call handoff_memory_lefs,$(1)) $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(EGRESS_BUILD)/views/$(b).lef)" \
	  SDC_MACRO_LIBS="$$(call handoff_memory_libs,$(1))" $$(call corner_libs,$(1),$(2)) \
	  $$(PNR) $(ROOT)/scripts/handoff_sdc.tcl 2>&1 | tee logs/handoff_sdc_$(2)$(if $(3),_$(3)).log | { grep -E '^flow:|Error|ERROR' || true; } ; \
	  python3 $(ROOT)/scripts/check_log.py --stage handoff_sdc --status $$$${PIPESTATUS[0]} $$(PNR_LOG_CHECKS) logs/handoff_sdc_$(2)$(if $(3),_$(3)).log
endef
$(foreach level,mre_egress hoopoe_mre,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,joint $(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(filter-out joint,$(corner)))))))

# Gather one file; arguments: level, name, source, the file whose rule writes the source, made or committed, origin
define handoff_file
$(HANDOFF)/$(1)/$(2): $(4)
	@mkdir -p $$(@D)
	cp $(3) $$@
HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/$(2)
HANDOFF_ORIGINS_$(1) += --$(5) $(2)=$(6)
endef

$(eval $(call handoff_file,mre_egress,mre_egress.gds,$(EGRESS_BUILD)/final.gds,$(EGRESS_BUILD)/final.gds,made,egress-final))
$(eval $(call handoff_file,mre_egress,mre_egress.v,$(EGRESS_BUILD)/final.v,$(EGRESS_BUILD)/final.odb,made,egress-final))
$(eval $(call handoff_file,mre_egress,mre_egress.spef,$(EGRESS_BUILD)/final.spef,$(EGRESS_BUILD)/final.odb,made,egress-final))
$(eval $(call handoff_file,mre_egress,mre_egress.lef,$(EGRESS_BUILD)/views/mre_egress.lef,$(EGRESS_BUILD)/views/mre_egress.lef,made,egress-views))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,mre_egress,mre_egress_$(corner).lib,\
  $(EGRESS_BUILD)/views/mre_egress_$(corner).lib,$(EGRESS_BUILD)/views/mre_egress.lef,made,egress-views)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,mre_egress,$(call view_name,mre_egress,shift,$(corner)),\
  $(call view_dir,mre_egress,shift)/$(call view_name,mre_egress,shift,$(corner)),\
  $(call view_dir,mre_egress,shift)/$(call view_name,mre_egress,shift,FF),made,egress-shift-views)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_file,mre_egress,mre_egress.$(mode).sdc,\
  $(call handoff_sdc_file,mre_egress,$(mode)),$(call handoff_sdc_file,mre_egress,$(mode)),made,handoff-sdc)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,mre_egress,mre_egress.$(mode).$(corner).sdc,\
  $(call handoff_sdc_file,mre_egress,$(mode),$(corner)),$(call handoff_sdc_file,mre_egress,$(mode),$(corner)),made,handoff-sdc))))

$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.gds,$(HANDOFF_TOP_BUILD)/final.gds,$(HANDOFF_TOP_BUILD)/final.gds,made,top-final))
$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.v,$(HANDOFF_TOP_BUILD)/final.v,$(HANDOFF_TOP_BUILD)/final.odb,made,top-final))
$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.spef,$(HANDOFF_TOP_BUILD)/final.spef,$(HANDOFF_TOP_BUILD)/final.odb,made,top-final))
$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.lef,$(TOP_VIEWS)/hoopoe_mre.lef,$(TOP_VIEWS)/hoopoe_mre.lef,made,top-views))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre_$(corner).lib,\
  $(TOP_VIEWS)/hoopoe_mre_$(corner).lib,$(TOP_VIEWS)/hoopoe_mre.lef,made,top-views)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,hoopoe_mre,$(call view_name,hoopoe_mre,shift,$(corner)),\
  $(call view_dir,hoopoe_mre,shift)/$(call view_name,hoopoe_mre,shift,$(corner)),\
  $(call view_dir,hoopoe_mre,shift)/$(call view_name,hoopoe_mre,shift,FF),made,top-shift-views)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.$(mode).sdc,\
  $(call handoff_sdc_file,hoopoe_mre,$(mode)),$(call handoff_sdc_file,hoopoe_mre,$(mode)),made,handoff-sdc)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.$(mode).$(corner).sdc,\
  $(call handoff_sdc_file,hoopoe_mre,$(mode),$(corner)),$(call handoff_sdc_file,hoopoe_mre,$(mode),$(corner)),made,handoff-sdc))))

# Power: the grid scripts with the settings they read, the top's bump map, and each level's storm IR report
# (mk/reports.mk writes it; that fragment is read after this one)
IR_BUILD ?= $(BUILD)/ir$(GRADE_SUFFIX)
$(eval $(call handoff_file,mre_egress,mre_egress.pdn.tcl,$(ROOT)/flow/egress/pdn.tcl,$(ROOT)/flow/egress/pdn.tcl,committed,flow/egress/pdn.tcl))
$(eval $(call handoff_file,mre_egress,mre_egress.settings.tcl,$(ROOT)/flow/egress/settings.tcl,$(ROOT)/flow/egress/settings.tcl,committed,flow/egress/settings.tcl))
$(eval $(call handoff_file,mre_egress,mre_egress.ir.rpt,$(IR_BUILD)/$(EGRESS_LEVEL)/ir.rpt,$(IR_BUILD)/$(EGRESS_LEVEL)/ir.rpt,made,ir-report))
$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.grid.tcl,$(ROOT)/flow/top/grid.tcl,$(ROOT)/flow/top/grid.tcl,committed,flow/top/grid.tcl))
$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.settings.tcl,$(ROOT)/flow/top/settings.tcl,$(ROOT)/flow/top/settings.tcl,committed,flow/top/settings.tcl))
$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.bumps.csv,$(ROOT)/flow/top/bumps.csv,$(ROOT)/flow/top/bumps.csv,committed,flow/top/bumps.csv))
$(eval $(call handoff_file,hoopoe_mre,hoopoe_mre.ir.rpt,$(IR_BUILD)/$(TOP_LEVEL)/ir.rpt,$(IR_BUILD)/$(TOP_LEVEL)/ir.rpt,made,ir-report))

# The blocks' hand-off views that a level's reads take; the netlist is linked at SS
handoff_block_lefs = $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(b)/$(b).lef)
handoff_block_libs = $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(b)/$(call view_name,$(b),$(2),SS))

# Read one level's views back; arguments: level, log folder, then the files read
handoff_log = 2>&1 | tee $(2)/$(3).log | { grep -E '^(flow|read_gds):|^compare_sdc: (FAIL|.* match)' || true; } ; \
  python3 $(ROOT)/scripts/check_log.py --stage $(3) --status $${PIPESTATUS[0]} $(PNR_LOG_CHECKS) $(2)/$(3).log

# Abstract and Liberty: LEF, the three corners' Liberty of one mode, netlist for the ports, the mode's SDC, mode
read_views = ( echo "handoff: $(1) abstract and $(7) timing views" && mkdir -p $(2) && cd $(2) && \
  env READ_DESIGN=$(1) READ_OUT=$(2) READ_LEF=$(strip $(3)) READ_VIEWS="$(strip $(4))" READ_NETLIST=$(strip $(5)) READ_SDC=$(strip $(6)) \
  READ_MODE=$(7) READ_CORNERS="$(HANDOFF_CORNERS)" READ_BLOCKED="M1 M2 M3 M4 M5 M6 M7" READ_MACRO_LIBS="$(call handoff_memory_libs,$(1))" \
  $(PNR) $(ROOT)/scripts/read_views.tcl $(call handoff_log,$(1),$(2),read_views) )

# Netlist and parasitics under one mode's SDC: netlist, SPEF, SDC, mode
read_netlist = ( echo "handoff: $(1) netlist and parasitics, $(notdir $(5))" && mkdir -p $(2) && cd $(2) && \
  env READ_DESIGN=$(1) READ_OUT=$(2) READ_NETLIST=$(strip $(3)) READ_SPEF=$(strip $(4)) READ_SDC=$(strip $(5)) \
  READ_MACRO_LEFS="$(call handoff_memory_lefs,$(1)) $(call handoff_block_lefs,$(1))" \
  READ_MACRO_LIBS="$(call handoff_memory_libs,$(1)) $(call handoff_block_libs,$(1),$(6))" \
  $(PNR) $(ROOT)/scripts/read_netlist.tcl $(call handoff_log,$(1),$(2),read_netlist) )

# Constraints of one mode on the gathered netlist and parasitics: mode, corners, record name, SDC
sdc_record = ( mkdir -p $(2) && cd $(2) && \
  env READ_DESIGN=$(1) READ_CORNERS="$(4)" READ_SDC=$(6) RECORD_OUT=$(2)/$(5).tsv \
  READ_NETLIST=$(HANDOFF)/$(1)/$(1).v READ_SPEF=$(HANDOFF)/$(1)/$(1).spef \
  READ_MACRO_LEFS="$(call handoff_memory_lefs,$(1)) $(call handoff_block_lefs,$(1))" READ_MACRO_LIBS="$(call handoff_memory_libs,$(1))" \
  $(foreach corner,$(4),LIBS_$(corner)="$(LIBS_$(corner)) $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/$(b)/$(call view_name,$(b),$(3),$(corner)))") \
  $(PNR) $(ROOT)/scripts/sdc_record.tcl 2>&1 | tee $(2)/$(5).log | { grep -E '^flow: FAIL' || true; } ; \
  python3 $(ROOT)/scripts/check_log.py --stage sdc_record --status $${PIPESTATUS[0]} $(PNR_LOG_CHECKS) $(2)/$(5).log \
  | { grep -v ': PASS$$' || true; } )

# The hand-off SDC of one mode against the project's: mode, joint hand-off SDC, corners, one-corner
# hand-off SDC with @CORNER@ for the corner. Read with every corner at once, the joint file and the
# project's must time alike; read one corner a session, as the sign-off reads the project's file,
# so must that corner's file.
read_sdc = ( echo "handoff: $(1) $(3) constraints against constraints/$(1).$(3).sdc at $(5)" && \
  $(call sdc_record,$(1),$(2),$(3),$(5),project_joint,$(ROOT)/constraints/$(1).$(3).sdc) && \
  $(call sdc_record,$(1),$(2),$(3),$(5),handoff_joint,$(4)) && \
  $(foreach corner,$(5),$(call sdc_record,$(1),$(2),$(3),$(corner),project_$(corner),$(ROOT)/constraints/$(1).$(3).sdc) && \
    $(call sdc_record,$(1),$(2),$(3),$(corner),handoff_$(corner),$(subst @CORNER@,$(corner),$(6))) &&) \
  cd $(2) && python3 $(ROOT)/scripts/compare_sdc.py --sdc $(4) --pair 0.01 $(2)/project_joint.tsv $(2)/handoff_joint.tsv \
  $(foreach corner,$(5),--pair 0.01 $(2)/project_$(corner).tsv $(2)/handoff_$(corner).tsv) \
  $(call handoff_log,$(1),$(2),compare_sdc) )

# Layout: GDS, LEF for the outline
read_gds = ( echo "handoff: $(1) layout" && mkdir -p $(2) && cd $(2) && \
  $(KLAYOUT) -zz -r $(ROOT)/scripts/read_gds.py -rd gds=$(strip $(3)) -rd top=$(1) -rd lef=$(strip $(4)) -rd subcells="$(HANDOFF_BLOCKS_$(1))" \
  $(call handoff_log,$(1),$(2),read_gds) )

# Read each level's gathered files back, each kind once, the timing views and constraints in each mode
define handoff_level
HANDOFF_VIEWS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
HANDOFF_SHIFT_VIEWS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(call view_name,$(1),shift,$(corner)))

$(HANDOFF_CHECKS)/$(1)/views.ok: $(HANDOFF_FILES_$(1)) $(ROOT)/scripts/read_views.tcl
	@$$(call read_views,$(1),$(HANDOFF_CHECKS)/$(1)/views,$(HANDOFF)/$(1)/$(1).lef,$$(HANDOFF_VIEWS_$(1)),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1).func.sdc,func)
	@$$(call read_views,$(1),$(HANDOFF_CHECKS)/$(1)/views_shift,$(HANDOFF)/$(1)/$(1).lef,$$(HANDOFF_SHIFT_VIEWS_$(1)),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1).shift.sdc,shift)
	@touch $$@

$(HANDOFF_CHECKS)/$(1)/netlist.ok: $(HANDOFF_FILES_$(1)) $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_FILES_$(b))) $(ROOT)/scripts/read_netlist.tcl
	@$(foreach mode,$(HANDOFF_MODES),$$(call read_netlist,$(1),$(HANDOFF_CHECKS)/$(1)/netlist_$(mode),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1).spef,$(HANDOFF)/$(1)/$(1).$(mode).sdc,$(mode)) &&) true
	@touch $$@

$(HANDOFF_CHECKS)/$(1)/sdc.ok: $(HANDOFF_FILES_$(1)) $(foreach b,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_FILES_$(b))) \
    $(foreach mode,$(HANDOFF_MODES),$(ROOT)/constraints/$(1).$(mode).sdc) $(ROOT)/scripts/sdc_record.tcl $(ROOT)/scripts/compare_sdc.py
	@$(foreach mode,$(HANDOFF_MODES),$$(call read_sdc,$(1),$(HANDOFF_CHECKS)/$(1)/sdc_$(mode),$(mode),$(HANDOFF)/$(1)/$(1).$(mode).sdc,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode).@CORNER@.sdc) &&) true
	@touch $$@

$(HANDOFF_CHECKS)/$(1)/gds.ok: $(HANDOFF_FILES_$(1)) $(ROOT)/scripts/read_gds.py
	@$$(call read_gds,$(1),$(HANDOFF_CHECKS)/$(1)/gds,$(HANDOFF)/$(1)/$(1).gds,$(HANDOFF)/$(1)/$(1).lef)
	@touch $$@

HANDOFF_READS += $(foreach read,views netlist sdc gds,$(HANDOFF_CHECKS)/$(1)/$(read).ok)
endef
$(foreach level,mre_egress hoopoe_mre,$(eval $(call handoff_level,$(level))))

# Hand over both levels of each grade
.PHONY: handoff-grade
handoff:
	@status=0 ; \
	for grade in $(GRADES) ; do $(MAKE) --no-print-directory handoff-grade GRADE=$$grade || status=1 ; done ; \
	exit $$status

# Gather both levels of one grade, read every view back, then write each level's manifest
handoff-grade: $(HANDOFF_READS)
	@$(foreach level,mre_egress hoopoe_mre,python3 $(ROOT)/scripts/handoff_manifest.py --folder $(HANDOFF)/$(level) \
	  --level $(level) --root $(ROOT) $(HANDOFF_ORIGINS_$(level)) \
	  --read-back "abstract and Liberty of every corner and mode with a wrapper, netlist and SPEF under each mode's SDC, \
	  each mode's SDC against the project's constraints at $(HANDOFF_CORNERS), GDS" &&) true
	@echo "handoff: both levels of grade $(GRADE) in $(HANDOFF), the top from $(HANDOFF_TOP_BUILD)"

# Show each read failing once on a broken copy of the partition's views: each parsed file cut in
# half, and views that parse but disagree with the netlist, the outline or the constraints. The
# joint SDC read at TT alone stands for a one-corner file that took the joint reference pins.
HANDOFF_BAD  := $(BUILD)/handoff_bad
HANDOFF_GOOD := $(HANDOFF)/mre_egress
HANDOFF_SDC  := $(HANDOFF_GOOD)/mre_egress.func.sdc

# Arguments: case, expected line (extended regular expression), read
handoff_expect = { $(3) > $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && cat $(HANDOFF_BAD)/$(1)/*.log | grep -qiE '$(2)'; then \
    echo "handoff-bad: $(1) failed as expected: $$(cat $(HANDOFF_BAD)/$(1)/*.log | grep -iE -m1 '$(2)')"; \
  else echo "handoff-bad: $(1) did not fail on '$(2)' (exit $$status); see $(HANDOFF_BAD)/$(1).log"; failed=1; fi; }

handoff_bad_views = $(call read_views,mre_egress,$(HANDOFF_BAD)/$(1),$(2),$(3),$(4),$(HANDOFF_GOOD)/mre_egress.$(or $(5),func).sdc,$(or $(5),func))
handoff_bad_netlist = $(call read_netlist,mre_egress,$(HANDOFF_BAD)/$(1),$(2),$(3),$(4))
handoff_bad_sdc = $(call read_sdc,mre_egress,$(HANDOFF_BAD)/$(1),func,$(2),SS,$(2))
handoff_bad_gds = $(call read_gds,$(2),$(HANDOFF_BAD)/$(1),$(3),$(4))
handoff_bad_manifest = ( mkdir -p $(HANDOFF_BAD)/$(1) && python3 $(ROOT)/scripts/handoff_manifest.py --folder $(2) \
  --level mre_egress --root $(ROOT) $(HANDOFF_ORIGINS_mre_egress) > $(HANDOFF_BAD)/$(1)/manifest.log 2>&1 )
handoff_bad_top = ( mkdir -p $(HANDOFF_BAD)/$(1) && cd $(HANDOFF_TOP_BUILD) && env $(TOP_ENV) BUILD_DIR=$(HANDOFF_TOP_BUILD) \
  VIEW_CORNER=SS VIEW_OUT=$(HANDOFF_BAD)/$(1) BUMP_MAP=$(2) $(PNR) $(TOP_FLOW)/views.tcl $(call handoff_log,hoopoe_mre,$(HANDOFF_BAD)/$(1),views) )

# A mask list of the top whose Changed line names another GDS, where the top hands one over
handoff_bad_masks = $(if $(HANDOFF_MASKS),sed -E '/^Changed /s/sha256 [0-9a-f]{64}$$/sha256 0000000000000000000000000000000000000000000000000000000000000000/' \
  $(HANDOFF)/hoopoe_mre/hoopoe_mre.masks.txt > $(HANDOFF_BAD)/files/masks.other.txt; \
  $(call handoff_expect,masks_other,FAIL the mask list .* was made from another GDS,\
  $(call read_masks,hoopoe_mre,$(HANDOFF_BAD)/masks_other,$(HANDOFF_BAD)/files/masks.other.txt,$(HANDOFF)/hoopoe_mre/hoopoe_mre.gds));)

handoff-bad: $(HANDOFF_FILES_mre_egress) $(HANDOFF_FILES_hoopoe_mre) $(ROOT)/scripts/handoff_bad_views.py
	@rm -rf $(HANDOFF_BAD)
	@python3 $(ROOT)/scripts/handoff_bad_views.py --level mre_egress --good $(HANDOFF_GOOD) --out $(HANDOFF_BAD)/files \
	  --bump-map $(ROOT)/flow/top/bumps.csv --top-gds $(HANDOFF)/hoopoe_mre/hoopoe_mre.gds > /dev/null
	@bad=$(HANDOFF_BAD)/files; good=$(HANDOFF_GOOD); netlist=$(HANDOFF_GOOD)/mre_egress.v; failed=0; \
	views="$(HANDOFF_VIEWS_mre_egress)"; corners="$(wordlist 2,3,$(HANDOFF_VIEWS_mre_egress))"; \
	shift_corners="$(wordlist 2,3,$(HANDOFF_SHIFT_VIEWS_mre_egress))"; \
	$(call handoff_expect,lef_cut,error.*/cut/mre_egress\.lef,$(call handoff_bad_views,lef_cut,$$bad/cut/mre_egress.lef,$$views,$$netlist)); \
	$(call handoff_expect,lef_pin,FAIL the abstract lacks 1 ports,$(call handoff_bad_views,lef_pin,$$bad/mre_egress.pin.lef,$$views,$$netlist)); \
	$(call handoff_expect,lef_inside,FAIL pin clk lies inside,$(call handoff_bad_views,lef_inside,$$bad/mre_egress.inside.lef,$$views,$$netlist)); \
	$(call handoff_expect,lef_blockage,FAIL no obstruction on M3,$(call handoff_bad_views,lef_blockage,$$bad/mre_egress.blockage.lef,$$views,$$netlist)); \
	$(call handoff_expect,lef_macro,FAIL no macro mre_egress,$(call handoff_bad_views,lef_macro,$$bad/mre_egress.macro.lef,$$views,$$netlist)); \
	$(call handoff_expect,lef_supply,FAIL supply pin VDD has no shape,$(call handoff_bad_views,lef_supply,$$bad/mre_egress.supply.lef,$$views,$$netlist)); \
	$(call handoff_expect,liberty_cut,error.*/cut/mre_egress_SS\.lib,\
	  $(call handoff_bad_views,liberty_cut,$$good/mre_egress.lef,$$bad/cut/mre_egress_SS.lib $$corners,$$netlist)); \
	$(call handoff_expect,liberty_cell,FAIL no cell mre_egress in library mre_egress_SS,\
	  $(call handoff_bad_views,liberty_cell,$$good/mre_egress.lef,$$bad/mre_egress_SS.cell.lib $$corners,$$netlist)); \
	$(call handoff_expect,liberty_pin,FAIL the SS view has 1466 pins,\
	  $(call handoff_bad_views,liberty_pin,$$good/mre_egress.lef,$$bad/mre_egress_SS.pin.lib $$corners,$$netlist)); \
	$(call handoff_expect,liberty_shift_cut,error.*/cut/mre_egress_shift_SS\.lib,\
	  $(call handoff_bad_views,liberty_shift_cut,$$good/mre_egress.lef,$$bad/cut/mre_egress_shift_SS.lib $$shift_corners,$$netlist,shift)); \
	$(call handoff_expect,liberty_shift_cell,FAIL no cell mre_egress in library mre_egress_shift_SS,\
	  $(call handoff_bad_views,liberty_shift_cell,$$good/mre_egress.lef,$$bad/mre_egress_shift_SS.cell.lib $$shift_corners,$$netlist,shift)); \
	$(call handoff_expect,netlist_empty,FAIL no port declarations,\
	  $(call handoff_bad_views,netlist_empty,$$good/mre_egress.lef,$$views,$$bad/mre_egress.empty.v)); \
	$(call handoff_expect,netlist_cut,error.*/cut/mre_egress\.v,$(call handoff_bad_netlist,netlist_cut,$$bad/cut/mre_egress.v,$$good/mre_egress.spef,$(HANDOFF_SDC))); \
	$(call handoff_expect,spef_cut,error.*/cut/mre_egress\.spef,$(call handoff_bad_netlist,spef_cut,$$netlist,$$bad/cut/mre_egress.spef,$(HANDOFF_SDC))); \
	$(call handoff_expect,spef_net,FAIL 1 loaded nets without parasitics,$(call handoff_bad_netlist,spef_net,$$netlist,$$bad/mre_egress.net.spef,$(HANDOFF_SDC))); \
	$(call handoff_expect,sdc_ports,FAIL check_setup,$(call handoff_bad_netlist,sdc_ports,$$netlist,$$good/mre_egress.spef,$$bad/mre_egress.ports.func.sdc)); \
	$(call handoff_expect,sdc_procedure,FAIL command .* uses .*source,$(call handoff_bad_sdc,sdc_procedure,$$bad/mre_egress.procedure.func.sdc)); \
	$(call handoff_expect,sdc_delay,FAIL the hand-off SDC lacks 4 port delays,$(call handoff_bad_sdc,sdc_delay,$$bad/mre_egress.delay.func.sdc)); \
	$(call handoff_expect,sdc_period,FAIL clock clk: .1000\.0.* .1100\.0,$(call handoff_bad_sdc,sdc_period,$$bad/mre_egress.period.func.sdc)); \
	$(call handoff_expect,sdc_tree,FAIL worst .* slack,$(call handoff_bad_sdc,sdc_tree,$$bad/mre_egress.tree.func.sdc)); \
	$(call handoff_expect,sdc_joint_at_TT,FAIL worst TT .* slack,\
	  $(call read_sdc,mre_egress,$(HANDOFF_BAD)/sdc_joint_at_TT,func,$$good/mre_egress.func.sdc,TT,$$good/mre_egress.func.sdc)); \
	$(call handoff_expect,gds_cut,FAIL cannot read,$(call handoff_bad_gds,gds_cut,mre_egress,$$bad/cut/mre_egress.gds,$$good/mre_egress.lef)); \
	$(call handoff_expect,gds_name,FAIL top cells,$(call handoff_bad_gds,gds_name,mre_egress,$$bad/mre_egress.name.gds,$$good/mre_egress.lef)); \
	$(call handoff_expect,gds_outline,FAIL the layout spans,$(call handoff_bad_gds,gds_outline,mre_egress,$$good/mre_egress.gds,$$bad/mre_egress.size.lef)); \
	$(call handoff_expect,gds_partition,FAIL no layout of mre_egress placed under hoopoe_mre,\
	  $(call handoff_bad_gds,gds_partition,hoopoe_mre,$$bad/top.partition.gds,$(HANDOFF)/hoopoe_mre/hoopoe_mre.lef)); \
	$(call handoff_expect,bump_off,FAIL bump B0_0 at .* lies off the die,$(call handoff_bad_top,bump_off,$$bad/bumps.off.csv)); \
	$(call handoff_expect,bump_small,FAIL bump B0_0 at .* covers no M9 strap of VDD,$(call handoff_bad_top,bump_small,$$bad/bumps.small.csv)); \
	$(call handoff_expect,manifest,FAIL mre_egress: missing,$(call handoff_bad_manifest,manifest,$$bad)); \
	exit $$failed
