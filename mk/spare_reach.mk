# Spare reach: the distance from every synthesized flop of a level to its nearest spare of each kind

SPARE_REACH_BUILD := $(BUILD)/spare_reach$(GRADE_SUFFIX)
SPARE_REACH_LIMIT := 20
SPARE_REACH        = python3 -B $(ROOT)/scripts/spare_reach.py --limit $(SPARE_REACH_LIMIT)

SPARE_REACH_EGRESS_DEF ?= $(EGRESS_BUILD)/final.def
SPARE_REACH_TOP_DEF    ?= $(TOP_BUILD)/final.def

# The pictures go to runs/ only with RECORD=1
RECORD ?= 0
SPARE_REACH_RECORDED := mre_egress hoopoe_mre

# Report one level; arguments: name, DEF, macro LEFs, picture width, output folder
spare_reach_run = $(SPARE_REACH) --name $(1) --def $(2) --lef $(CELL_LEFS) $(3) --width $(4) \
  --report $(5)/$(1).txt --picture $(5)/$(1).png 2>&1 | tee $(5)/$(1).log

.PHONY: spare-reach spare-reach-bad

spare-reach:
	@rm -rf $(SPARE_REACH_BUILD) && mkdir -p $(SPARE_REACH_BUILD)
	@failed=""; \
	$(call spare_reach_run,mre_egress,$(SPARE_REACH_EGRESS_DEF),$(EGRESS_MACRO_LEFS),1000,$(SPARE_REACH_BUILD)) || failed="$$failed mre_egress"; \
	$(call spare_reach_run,hoopoe_mre,$(SPARE_REACH_TOP_DEF),$(TOP_MACRO_LEFS),1400,$(SPARE_REACH_BUILD)) || failed="$$failed hoopoe_mre"; \
	if [ "$(RECORD)" = 1 ]; then \
	  for level in $(SPARE_REACH_RECORDED); do \
	    if [ -s $(SPARE_REACH_BUILD)/$$level.png ]; then \
	      cp $(SPARE_REACH_BUILD)/$$level.png $(ROOT)/runs/pictures/spare_reach_$${level}$(GRADE_SUFFIX).png && echo "spare-reach: recorded runs/pictures/spare_reach_$${level}$(GRADE_SUFFIX).png"; \
	    else echo "spare-reach: no picture of $$level to record"; failed="$$failed $$level"; fi; \
	  done; \
	fi; \
	echo "spare-reach: reports and pictures in $(SPARE_REACH_BUILD)"; \
	if [ -n "$$failed" ]; then echo "spare-reach: FAIL at$$failed"; exit 1; fi; \
	echo "spare-reach: PASS at every level"

# Copy a DEF without one group: its components, its own nets, and its pins on other nets, with both counts
# lowered to match. The first pass counts what the second leaves out.
spare_reach_drop = awk -v prefix=spare_$(1)_ ' \
  FNR == 1 { pass++; section = "" } \
  /^(COMPONENTS|NETS) / { section = $$1; drop = 0 } \
  /^END (COMPONENTS|NETS)/ { section = "" } \
  section != "" && $$1 == "-" { drop = index($$2, prefix) == 1 } \
  pass == 1 { if (section != "" && $$1 == "-" && drop) removed[section]++; next } \
  /^(COMPONENTS|NETS) / { $$2 -= removed[$$1]; print; next } \
  section != "" && drop { next } \
  section == "NETS" { gsub("[(] " prefix "[^ ]+ [^ ]+ [)] ?", "") } \
  { print }' $(2) $(2) > $(3)

# Show the report failing on the partition without its middle group, on the top's layout held to
# half the limit, and on the top's layout cut short
SPARE_REACH_BAD := $(SPARE_REACH_BUILD)/bad
SPARE_REACH_BAD_LIMIT := 10

spare-reach-bad:
	@rm -rf $(SPARE_REACH_BAD) && mkdir -p $(SPARE_REACH_BAD)
	@groups=$$(grep -oE '^ *- spare_[0-9]{2}_' $(SPARE_REACH_EGRESS_DEF) | grep -oE '[0-9]{2}' | sort -u); \
	count=$$(echo $$groups | wc -w); \
	if [ $$count -lt 3 ]; then echo "spare-reach-bad: FAIL, $(SPARE_REACH_EGRESS_DEF) holds $$count spare groups, too few to take one from the middle"; exit 1; fi; \
	group=$$(echo $$groups | tr ' ' '\n' | sed -n "$$((count / 2 + 1))p"); \
	echo "spare-reach-bad: removing group $$group of $$count from a copy of $(SPARE_REACH_EGRESS_DEF)"; \
	$(call spare_reach_drop,$${group},$(SPARE_REACH_EGRESS_DEF),$(SPARE_REACH_BAD)/mre_egress.def); \
	if grep -qE "(^ *- |[(] )spare_$${group}_" $(SPARE_REACH_BAD)/mre_egress.def; then echo "spare-reach-bad: FAIL, the copy still holds a cell of group $$group"; exit 1; fi; \
	$(call spare_reach_run,mre_egress,$(SPARE_REACH_BAD)/mre_egress.def,$(EGRESS_MACRO_LEFS),1000,$(SPARE_REACH_BAD)) > /dev/null; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^spare_reach: FAIL' $(SPARE_REACH_BAD)/mre_egress.log \
	  && grep -q "^spare_reach: MISS group $$group is missing" $(SPARE_REACH_BAD)/mre_egress.log; then \
	  echo "spare-reach-bad: failed as expected: $$(grep "^spare_reach: MISS group $$group" $(SPARE_REACH_BAD)/mre_egress.log | cut -d' ' -f3-)"; \
	  echo "spare-reach-bad: $$(tail -1 $(SPARE_REACH_BAD)/mre_egress.log)"; \
	else echo "spare-reach-bad: FAIL, the report did not fail on the missing group $$group (exit $$status); see $(SPARE_REACH_BAD)/mre_egress.log"; exit 1; fi
	@python3 -B $(ROOT)/scripts/spare_reach.py --limit $(SPARE_REACH_BAD_LIMIT) --name hoopoe_mre --def $(SPARE_REACH_TOP_DEF) \
	  --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) > $(SPARE_REACH_BAD)/limit.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^spare_reach: FAIL hoopoe_mre: .* um from its nearest spare (limit $(SPARE_REACH_BAD_LIMIT))' $(SPARE_REACH_BAD)/limit.log; then \
	  echo "spare-reach-bad: the top at $(SPARE_REACH_BAD_LIMIT) um failed as expected: $$(grep -m1 '^spare_reach: FAIL' $(SPARE_REACH_BAD)/limit.log | cut -d' ' -f3-)"; \
	else echo "spare-reach-bad: FAIL, the report did not fail on the top at $(SPARE_REACH_BAD_LIMIT) um (exit $$status); see $(SPARE_REACH_BAD)/limit.log"; exit 1; fi
	@head -c $$(( $$(stat -c %s $(SPARE_REACH_TOP_DEF)) / 2 )) $(SPARE_REACH_TOP_DEF) > $(SPARE_REACH_BAD)/cut.def
	@$(SPARE_REACH) --name hoopoe_mre --def $(SPARE_REACH_BAD)/cut.def --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) > $(SPARE_REACH_BAD)/cut.log 2>&1; status=$$?; \
	rm -f $(SPARE_REACH_BAD)/cut.def; \
	if [ $$status -eq 1 ] && grep -q '^spare_reach: FAIL, cannot run' $(SPARE_REACH_BAD)/cut.log; then \
	  echo "spare-reach-bad: the cut layout failed as expected: $$(grep -m1 '^spare_reach: FAIL' $(SPARE_REACH_BAD)/cut.log | cut -d' ' -f3-)"; \
	else echo "spare-reach-bad: FAIL, the report did not stop on the cut layout (exit $$status); see $(SPARE_REACH_BAD)/cut.log"; exit 1; fi
