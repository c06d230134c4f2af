# The detailed route runs alone in make signoff and is its longest step after
# the ECO's, so it takes every core but one.
ROUTE_THREADS ?= 14
SHIFT_SDC     ?= constraints/shift.sdc
GDS_FILES     := $(foreach vt,L R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(LIB_FILES))
export PLATFORM_DIR

# The detailed router's thread count is part of its key, because the result
# depends on it. The global route keeps the flow's thread count.
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# The ECO stage runs alone in make signoff, and its full reroute is the
# longest step, so it takes every core but one.
ECO_THREADS ?= 14

.PHONY: route final eco bumps
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.v
eco: $(BUILD)/6_eco.gds
bumps: $(BUILD)/bumps.toml

$(eval $(call stage_key,global_route,flow/route.tcl $(SDC),$(LIB_FILES)))
$(eval $(call stage_key,detailed_route,flow/route.tcl,$(ROUTE_THREADS)))
$(eval $(call stage_key,final,flow/finish.tcl,))

# GLOBAL ROUTE
# Detailed routing restarts from the saved global route.
$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.key $(BUILD)/4_grid.odb
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl > $(BUILD)/global_route.log 2>&1

# DETAILED ROUTE
$(BUILD)/5_route.odb: $(BUILD)/detailed_route.key $(BUILD)/5_1_grt.odb
	ROUTE_STEP=detail $(ROUTE_OPENROAD) flow/route.tcl > $(BUILD)/detailed_route.log 2>&1
	REPORT_ODB=$@ REPORT_SPEF=$(BUILD)/5_route.spef REPORT_SDC=$(abspath $(SHIFT_SDC)) \
	    $(ROUTE_OPENROAD) flow/report.tcl > $(BUILD)/detailed_route_shift.log 2>&1

# FILL, NETLIST AND PARASITICS
# The SPEF is written last, so it stands for the whole step.
$(BUILD)/6_final.spef: $(BUILD)/final.key $(BUILD)/5_route.odb
	FINISH_STEP=final $(OPENROAD) flow/finish.tcl > $(BUILD)/final.log 2>&1

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.spef ;

# GDS
# KLayout resolves the technology file's LEF paths from the DEF's folder, and
# streamed from elsewhere the vias are lost with only a warning. The copy here
# names every LEF by its absolute path, and keeps the platform's layer map, which
# puts pins on datatype 251. Placement blockages and regions have no layer in
# that map and are not streamed. The SRAMs have no layout and stay empty cells.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt Makefile flow/route.mk
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' \
	    -e 's|<produce-regions>true|<produce-regions>false|' $< > $@

define stream
GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=rate_transcoder -rd in_def=$(1) \
    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(BUILD)/klayout.lyt \
    -rd out_file=$(basename $(2)).new.gds -r $(FLOW_HOME)/util/def2stream.py > $(basename $(2))_gds.log 2>&1
mv $(basename $(2)).new.gds $(2)
endef

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	$(call stream,$<,$@)

# ECO
# Hold repair in func, then in shift with the route, each mode in a session
# of its own, and a report of each mode before and after. The input's content
# is part of the key, and it is built only when missing, so that an edit
# upstream does not rerun the whole flow under an ECO.
# The routed ECO database is saved, and the completion and fill step
# after it are a stage of their own, so that a change to that step does not
# repeat the hour of repair and reroute before it.
ECO_INPUT ?= $(BUILD)/6_final.odb
$(eval $(call stage_key,eco_route,flow/eco.tcl $(SDC) $(SHIFT_SDC) $(ECO_INPUT),$(ECO_THREADS) $(LIB_FILES)))
$(eval $(call stage_key,eco,flow/eco.tcl $(SDC) $(SHIFT_SDC),$(ECO_THREADS) $(LIB_FILES)))
# The key reads the input's content, so a missing input is built first.
$(BUILD)/eco_route.key: | $(if $(wildcard $(ECO_INPUT)),,$(ECO_INPUT))
ECO_RUN    = SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) ECO_INPUT=$(ECO_INPUT) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco.tcl >> $(BUILD)/eco.log 2>&1
$(BUILD)/6_eco_routed.odb: $(BUILD)/eco_route.key $(if $(wildcard $(ECO_INPUT)),,$(ECO_INPUT)) | $(SEQ_LIBS)
	rm -f $(BUILD)/eco.log $(BUILD)/6_eco.odb $(BUILD)/6_eco.def $(BUILD)/6_eco.v $(BUILD)/6_eco.gds $(BUILD)/6_eco_failed.* $(BUILD)/6_eco_routed.odb
	ECO_STEP=func $(ECO_RUN)
	ECO_STEP=report ECO_MODE=shift ECO_DB=$(ECO_INPUT) ECO_SPEF=$(BUILD)/6_eco_input.spef ECO_TITLE="BEFORE ECO" $(ECO_RUN)
	ECO_STEP=shift $(ECO_RUN)

$(BUILD)/6_eco.spef: $(BUILD)/eco.key $(BUILD)/6_eco_routed.odb | $(SEQ_LIBS)
	rm -f $(BUILD)/6_eco.odb $(BUILD)/6_eco.def $(BUILD)/6_eco.v $(BUILD)/6_eco.gds $(BUILD)/6_eco_failed.*
	ECO_STEP=complete $(ECO_RUN)
	ECO_STEP=report ECO_MODE=shift ECO_DB=$(BUILD)/6_eco.odb ECO_SPEF=$@ ECO_TITLE="AFTER ECO" $(ECO_RUN)
	ECO_STEP=report ECO_MODE=func ECO_DB=$(BUILD)/6_eco.odb ECO_SPEF=$@ ECO_TITLE="AFTER ECO" $(ECO_RUN)

$(BUILD)/6_eco.odb $(BUILD)/6_eco.def $(BUILD)/6_eco.v: $(BUILD)/6_eco.spef ;

$(BUILD)/6_eco.gds: $(BUILD)/6_eco.def $(BUILD)/klayout.lyt
	$(call stream,$<,$@)

# POWER BUMPS
# Source points for the IR check, as TOML lines of its [power] table.
$(BUILD)/bumps.toml: $(BUILD)/6_final.spef flow/bumps.tcl
	BUMPS_ODB=$(BUILD)/6_final.odb $(OPENROAD) flow/bumps.tcl 2>$(BUILD)/bumps.log | grep -v '^\[' > $@
