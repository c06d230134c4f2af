# TIMING ECO FOR HOLD MARGIN
# A stage after the base ECO: delay cells on the hold endpoints under 10 ps
# at FF, func then shift, on the signed-off database 6_eco (flow/hold_eco.sh,
# flow/hold_eco.tcl). The base ECO stage reroutes the whole block; this one
# routes only the nets whose pins change. It writes 7_hold.odb, .def, .v,
# .spef and .gds, and reruns only when the content of its inputs changes.
# The router's result depends on its thread count, so the count is pinned
# and part of the key.
HOLD_THREADS ?= 14
HOLD_WORK    := $(BUILD)/hold
# The edited nets are routed alone with every other net held as special
# wires (flow/hold_held_route.tcl): the incremental detailed route of the
# trial in runs/28_hold_eco_trial.rst rerouted nets that were never edited.
HOLD_METHOD  ?= held
HOLD_INPUTS  := flow/hold_eco.tcl flow/hold_eco.sh flow/hold_table.tcl flow/hold_held_route.tcl \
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
# Endpoints under 6 and 10 ps by mode and class, on the base ECO's database
# and on this stage's, from the stage's own measurements.
hold-table: $(BUILD)/7_hold.spef
	@grep -h '^HOLD ECO \(before\|round[0-9]\): HOLD' $(BUILD)/hold.log
