# TIMING ECO FOR HOLD MARGIN
# The router's result depends on its thread count, so the count is pinned and
# made part of the key.
HOLD_THREADS ?= 14
HOLD_WORK    := $(BUILD)/hold
# The edited nets are routed alone, with every other net held as special
# wires. The incremental detailed route rerouted nets that were never edited
# (runs/28_hold_eco_trial.rst).
HOLD_METHOD  ?= held
HOLD_INPUTS  := flow/hold_eco.tcl flow/hold_eco.sh flow/hold_verdict.sh flow/hold_table.tcl flow/hold_held_route.tcl flow/setup_vt.tcl \
                flow/hold_avoid.py \
                flow/def_nets.py flow/def_splice.py $(SDC) $(SHIFT_SDC) \
                $(BUILD)/6_eco.odb $(BUILD)/6_eco.spef $(BUILD)/6_eco.def

.PHONY: hold hold-table
hold: $(BUILD)/7_hold.gds

$(eval $(call stage_key,hold,$(HOLD_INPUTS),$(HOLD_THREADS) $(HOLD_METHOD) $(LIB_FILES) $(LEF_FILES)))
# The key reads the base ECO's results, so they are built first.
$(BUILD)/hold.key: | $(BUILD)/6_eco.spef

$(BUILD)/7_hold.spef: $(BUILD)/hold.key | $(SEQ_LIBS)
	rm -f $(BUILD)/7_hold.odb $(BUILD)/7_hold.def $(BUILD)/7_hold.v $(BUILD)/7_hold.gds $@
	SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) HOLD_METHOD=$(HOLD_METHOD) flow/hold_eco.sh $(BUILD)/6_eco.odb $(BUILD)/7_hold \
	    $(HOLD_WORK) $(HOLD_THREADS) > $(BUILD)/hold.log 2>&1 || { tail -20 $(BUILD)/hold.log; exit 1; }
	@grep '^HOLD ECO' $(BUILD)/hold.log | grep -v ' placed \| refused '

$(BUILD)/7_hold.odb $(BUILD)/7_hold.def $(BUILD)/7_hold.v: $(BUILD)/7_hold.spef ;

$(BUILD)/7_hold.gds: $(BUILD)/7_hold.def $(BUILD)/klayout.lyt
	$(call stream,$<,$@)

# HOLD DISTRIBUTION AT FF
hold-table: $(BUILD)/7_hold.spef
	@grep -h '^HOLD ECO \(before\|round[0-9]\): HOLD' $(BUILD)/hold.log

# SELF-TEST OF THE STAGE'S STOPS
HOLD_SELF = $(SELFTEST)/hold
HOLD_LAST = $(shell test -f $(HOLD_WORK)/round2_func_FF.txt && echo 2 || echo 1)
HOLD_FINISH = HOLD_STEP=finish HOLD_METHOD=held HOLD_IN=$(abspath $(BUILD)/6_eco.odb) \
    openroad -no_init -no_splash -threads 4 -exit flow/hold_eco.tcl
.PHONY: selftest-hold selftest-hold-verdicts selftest-hold-finish selftest-hold-branch
selftest-hold: selftest-hold-verdicts selftest-hold-finish

define hold_copy
@rm -rf $(HOLD_SELF)/$(1)
@mkdir -p $(HOLD_SELF)/$(1)
@cp $(HOLD_WORK)/before_*.log $(HOLD_WORK)/round$(HOLD_LAST)_*.log $(HOLD_WORK)/round$(HOLD_LAST)_*.txt $(HOLD_SELF)/$(1)/
@: > $(HOLD_SELF)/$(1)/refused.txt
endef

define hold_edit
@cp $(HOLD_SELF)/$(1)/$(3) $(HOLD_SELF)/$(1)/$(3).good
@sed -i -f tests/cases/$(2).sed $(HOLD_SELF)/$(1)/$(3)
@! cmp -s $(HOLD_SELF)/$(1)/$(3) $(HOLD_SELF)/$(1)/$(3).good || { echo "SELFTEST FAIL: $(2).sed no longer applies to $(3)"; exit 1; }
endef

selftest-hold-verdicts: $(BUILD)/7_hold.spef
	$(call hold_copy,good)
	@flow/hold_verdict.sh round $(HOLD_SELF)/good $(HOLD_LAST) > $(HOLD_SELF)/good.log 2>&1 \
	    && flow/hold_verdict.sh misses $(HOLD_SELF)/good $(HOLD_LAST) 7 $(HOLD_SELF)/good/refused.txt $(HOLD_SELF)/good/no_room.txt >> $(HOLD_SELF)/good.log 2>&1 \
	    || { cat $(HOLD_SELF)/good.log; echo "SELFTEST FAIL: the verdicts fail on the stage's own measurements"; exit 1; }
	@echo "selftest hold verdicts pass on the stage's own measurements: $$(tail -1 $(HOLD_SELF)/good.log)"
	$(call hold_copy,negative)
	$(call hold_edit,negative,hold_negative_hold,round$(HOLD_LAST)_func_FF.log)
	$(call expect_failure,hold_negative,flow/hold_verdict.sh round $(HOLD_SELF)/negative $(HOLD_LAST),^HOLD ECO: negative slack after round)
	$(call hold_copy,slew)
	$(call hold_edit,slew,hold_new_slew,round$(HOLD_LAST)_shift_SS.log)
	$(call expect_failure,hold_slew,flow/hold_verdict.sh round $(HOLD_SELF)/slew $(HOLD_LAST),^HOLD ECO: electrical checks changed after round [12]. shift at SS)
	$(call hold_copy,room)
	$(call hold_edit,room,hold_miss,round$(HOLD_LAST)_func_FF.txt)
	$(call expect_failure,hold_room,flow/hold_verdict.sh misses $(HOLD_SELF)/room $(HOLD_LAST) 7 $(HOLD_SELF)/room/refused.txt $(HOLD_SELF)/room/no_room.txt,stays under 7 ps at FF and had room)
	$(call hold_copy,no_room)
	$(call hold_edit,no_room,hold_miss,round$(HOLD_LAST)_func_FF.txt)
	@sed -n '2{s/ [-0-9.]*$$/ 3.00 40.00 no_room_for_HB1xp67_ASAP7_75t_R_shared_to_the_start/;p}' $(HOLD_SELF)/no_room/round$(HOLD_LAST)_func_FF.txt > $(HOLD_SELF)/no_room/refused.txt
	@flow/hold_verdict.sh misses $(HOLD_SELF)/no_room $(HOLD_LAST) 7 $(HOLD_SELF)/no_room/refused.txt $(HOLD_SELF)/no_room/no_room.txt > $(HOLD_SELF)/no_room.log 2>&1 \
	    && [ "$$(grep -vc '^#' $(HOLD_SELF)/no_room/no_room.txt)" -eq 1 ] \
	    || { cat $(HOLD_SELF)/no_room.log; echo "SELFTEST FAIL: a miss without room stopped the stage or was not reported"; exit 1; }
	@echo "selftest hold no-room miss is reported and the stage goes on: $$(grep -v '^#' $(HOLD_SELF)/no_room/no_room.txt)"

define hold_finish_copy
@rm -rf $(HOLD_SELF)/$(1)
@mkdir -p $(HOLD_SELF)/$(1)
@cp $(HOLD_WORK)/round1/edited_nets.txt $(HOLD_WORK)/round1/kept.txt $(HOLD_WORK)/round1/changed_cells.txt \
    $(HOLD_WORK)/round1/length_before.txt $(HOLD_SELF)/$(1)/
@python3 tests/cases/hold_def_edit.py $(1) $(HOLD_WORK)/round1/spliced.def $(HOLD_WORK)/round1/routed_nets.txt \
    $(HOLD_SELF)/$(1)/spliced.def > $(HOLD_SELF)/$(1)_edit.log 2>&1 || { cat $(HOLD_SELF)/$(1)_edit.log; exit 1; }
@cat $(HOLD_SELF)/$(1)_edit.log
endef

selftest-hold-finish: $(BUILD)/7_hold.spef
	$(call hold_finish_copy,open)
	$(call expect_failure,hold_open,HOLD_WORK=$(HOLD_SELF)/open HOLD_OUT=$(HOLD_SELF)/open/result $(HOLD_FINISH),HOLD ECO finish: 1 open nets)
	$(call hold_finish_copy,short)
	$(call expect_failure,hold_short,{ HOLD_WORK=$(HOLD_SELF)/short HOLD_OUT=$(HOLD_SELF)/short/result $(HOLD_FINISH) \
	    && ! grep -q . $(HOLD_SELF)/short/keep_next.txt; },^HOLD ECO rule marker: .*Short)

# TEST OF THE DATA-PATH FIX
# The setup floor is raised so that endpoints lack room at their own pin and
# must take their delay cell on a branch. The result is timed again in a
# session of its own, because the func step's session reads a net without its
# extracted wire once a trial cell has been taken out of it.
HOLD_BRANCH_FLOOR ?= 450
selftest-hold-branch: $(BUILD)/6_eco.spef | $(SEQ_LIBS)
	@rm -rf $(HOLD_SELF)/branch
	@mkdir -p $(HOLD_SELF)/branch
	HOLD_TEST_SETUP_FLOOR=$(HOLD_BRANCH_FLOOR) HOLD_STEP=func HOLD_IN=$(abspath $(BUILD)/6_eco.odb) \
	    HOLD_OUT=$(HOLD_SELF)/branch/result HOLD_WORK=$(HOLD_SELF)/branch SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) \
	    openroad -no_init -no_splash -threads 4 -exit flow/hold_eco.tcl > $(HOLD_SELF)/branch.log 2>&1 \
	    || { tail -5 $(HOLD_SELF)/branch.log; echo "SELFTEST FAIL: the func step failed"; exit 1; }
	@grep -q "^HOLD ECO test: setup floor raised to $(HOLD_BRANCH_FLOOR) ps" $(HOLD_SELF)/branch.log \
	    || { echo "SELFTEST FAIL: the func step did not raise the floor"; exit 1; }
	@awk -v floor=$(HOLD_BRANCH_FLOOR) -v cells=$(HOLD_SELF)/branch/func_cells.txt ' \
	    BEGIN { while ((getline line < cells) > 0) { split(line, f, " "); listed[f[2]] = 1 } } \
	    /^HOLD ECO func pass [0-9]+ branch / { n++; if ($$18 + 0 < floor) { print "SELFTEST FAIL: setup through the cell at " $$14 " is " $$18 " ps"; bad = 1 } \
	        sub(/,$$/, "", $$14); if (!($$14 in listed)) { print "SELFTEST FAIL: branch pin " $$14 " is not in the list for the route"; bad = 1 } } \
	    /^HOLD ECO func pass [0-9]+ no branch / { none++ } \
	    END { if (n == 0) { print "SELFTEST FAIL: no endpoint took a cell on a branch"; bad = 1 } \
	        if (!bad) print "selftest hold data-path fix: " n " endpoints took a cell on a branch with func setup through it at " floor " ps or more, " none + 0 " had no branch"; exit bad }' \
	    $(HOLD_SELF)/branch.log
	@ODB=$(HOLD_SELF)/branch/func.odb SPEF=$(abspath $(BUILD)/6_eco.spef) CORNER=FF MODE=func SDC=$(abspath $(SDC)) \
	    OUT=$(HOLD_SELF)/branch/func_FF.txt openroad -no_init -no_splash -threads 4 -exit flow/hold_table.tcl \
	    > $(HOLD_SELF)/branch_FF.log 2>&1 || { tail -5 $(HOLD_SELF)/branch_FF.log; echo "SELFTEST FAIL: the timing at FF failed"; exit 1; }
	@awk -v table=$(HOLD_SELF)/branch/func_FF.txt ' \
	    BEGIN { while ((getline line < table) > 0) { if (line ~ /^#/) continue; split(line, f, " "); now[f[1]] = f[3] } } \
	    / refused / && /^HOLD ECO func pass/ { before[$$7] = $$10 } \
	    /^HOLD ECO func pass [0-9]+ branch / { n++; name = $$7; slack = (name in now) ? now[name] : "10 or more"; \
	        if ((name in now) && (now[name] <= before[name] || (now[name] < 10 && $$9 != "HB4xp67_ASAP7_75t_R"))) { \
	            print "SELFTEST FAIL: " name " reads " now[name] " ps of hold at FF after its branch cell " $$9 ", " before[name] " ps before"; bad = 1 } \
	        else { pin = $$14; sub(/,$$/, "", pin); print "  " name ": hold at FF " before[name] " ps before, " slack " ps with " $$9 " at " pin } } \
	    END { if (!bad) print "selftest hold data-path fix: every branch cell raises the hold of its endpoint at FF"; exit bad }' \
	    $(HOLD_SELF)/branch.log

# TEST OF THE PLACES TO AVOID
# A marker apart from the places avoided so far becomes one; a marker at a
# place already avoided takes its held net; one that gives neither stops.
HOLD_AVOID_SELF = $(HOLD_SELF)/avoid
.PHONY: selftest-hold-avoid
selftest-hold-avoid:
	@rm -rf $(HOLD_AVOID_SELF)
	@mkdir -p $(HOLD_AVOID_SELF)
	@printf 'M2 10.0000 20.0000 10.0300 20.0180 edited_net held_net\n' > $(HOLD_AVOID_SELF)/markers.txt
	@printf 'edited_net\n' > $(HOLD_AVOID_SELF)/edited.txt
	@: > $(HOLD_AVOID_SELF)/avoid.txt
	@cd $(HOLD_AVOID_SELF) && python3 $(CURDIR)/flow/hold_avoid.py markers.txt avoid.txt edited.txt take.txt > first.log \
	    && [ "$$(grep -c . avoid.txt)" -eq 1 ] && ! grep -q . take.txt \
	    || { cat $(HOLD_AVOID_SELF)/first.log; echo "SELFTEST FAIL: a new marker did not become a place to avoid"; exit 1; }
	@cd $(HOLD_AVOID_SELF) && python3 $(CURDIR)/flow/hold_avoid.py markers.txt avoid.txt edited.txt take.txt > second.log \
	    && [ "$$(grep -c . avoid.txt)" -eq 1 ] && [ "$$(cat take.txt)" = held_net ] \
	    || { cat $(HOLD_AVOID_SELF)/second.log; echo "SELFTEST FAIL: a marker at a place avoided did not take its held net"; exit 1; }
	@echo "selftest hold places to avoid: a new marker is avoided, a repeated one takes its held net"
	@printf 'M2 10.0100 20.0000 10.0400 20.0180 edited_net\n' > $(HOLD_AVOID_SELF)/markers.txt
	$(call expect_failure,hold_avoid_repeat,python3 flow/hold_avoid.py $(HOLD_AVOID_SELF)/markers.txt $(HOLD_AVOID_SELF)/avoid.txt \
	    $(HOLD_AVOID_SELF)/edited.txt $(HOLD_AVOID_SELF)/take.txt,the markers give no new place and no net to take)
