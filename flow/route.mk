VIEWS         := $(BUILD)/views
ROUTE_THREADS ?= $(THREADS)
SHIFT_SDC     ?= constraints/shift.sdc
GDS_FILES     := $(foreach vt,L R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(LIB_FILES))
export PLATFORM_DIR

# The router's thread count is part of its key, because the result depends on it.
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

.PHONY: route final views eco bumps
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.v
views: $(foreach corner,SS TT FF,$(VIEWS)/rate_transcoder_$(corner).lib $(VIEWS)/rate_transcoder_$(corner).spef) \
       $(VIEWS)/rate_transcoder_func.sdc $(VIEWS)/rate_transcoder_shift.sdc \
       $(VIEWS)/rate_transcoder.lef $(VIEWS)/rate_transcoder.v
eco: $(BUILD)/6_eco.gds
bumps: $(BUILD)/bumps.toml

$(eval $(call stage_key,global_route,flow/route.tcl $(SDC),$(LIB_FILES)))
$(eval $(call stage_key,detailed_route,flow/route.tcl,$(ROUTE_THREADS)))
$(eval $(call stage_key,final,flow/finish.tcl,))
$(eval $(call stage_key,views,flow/finish.tcl $(SDC) $(SHIFT_SDC),$(LIB_FILES)))
$(eval $(call stage_key,eco,flow/eco.tcl $(SDC),$(ROUTE_THREADS) $(ECO_PARASITICS)))

# GLOBAL ROUTE
# Detailed routing restarts from the saved global route.
$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.key $(BUILD)/4_cts.odb
	ROUTE_STEP=global $(ROUTE_OPENROAD) flow/route.tcl > $(BUILD)/global_route.log 2>&1

# DETAILED ROUTE
$(BUILD)/5_route.odb: $(BUILD)/detailed_route.key $(BUILD)/5_1_grt.odb
	ROUTE_STEP=detail $(ROUTE_OPENROAD) flow/route.tcl > $(BUILD)/detailed_route.log 2>&1

# FILL, NETLIST AND PARASITICS
# The SPEF is written last, so it stands for the whole step.
$(BUILD)/6_final.spef: $(BUILD)/final.key $(BUILD)/5_route.odb
	FINISH_STEP=final $(OPENROAD) flow/finish.tcl > $(BUILD)/final.log 2>&1

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(VIEWS)/rate_transcoder.lef: $(BUILD)/6_final.spef ;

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
    -rd out_file=$(basename $(2)).new.gds -r /opt/orfs/flow/util/def2stream.py > $(basename $(2))_gds.log 2>&1
mv $(basename $(2)).new.gds $(2)
endef

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	$(call stream,$<,$@)

# HAND-OFF VIEWS
# One session for each corner and each mode.
$(VIEWS)/rate_transcoder_%.lib: $(BUILD)/views.key $(BUILD)/6_final.spef
	FINISH_STEP=view VIEW_CORNER=$* VIEW_LIB_FILES="$(subst _SS_,_$*_,$(LIB_FILES))" \
	    $(OPENROAD) flow/finish.tcl > $(BUILD)/views_$*.log 2>&1

$(VIEWS)/rate_transcoder_%.spef: $(VIEWS)/rate_transcoder_%.lib ;

$(VIEWS)/rate_transcoder_func.sdc $(VIEWS)/rate_transcoder_shift.sdc: $(VIEWS)/rate_transcoder_%.sdc: \
    $(BUILD)/views.key $(BUILD)/6_final.spef
	FINISH_STEP=sdc VIEW_MODE=$* VIEW_SDC=$(if $(filter func,$*),$(SDC),$(SHIFT_SDC)) VIEW_LIB_FILES="$(LIB_FILES)" \
	    $(OPENROAD) flow/finish.tcl > $(BUILD)/views_$*.log 2>&1

$(VIEWS)/rate_transcoder.v: $(BUILD)/6_final.v
	cp $< $@

# ECO
# Without ECO_PARASITICS the flow's own SPEF is read.
export ECO_PARASITICS
$(BUILD)/6_eco.def: $(BUILD)/eco.key $(BUILD)/6_final.spef $(VIEWS)/rate_transcoder_SS.spef $(VIEWS)/rate_transcoder_FF.spef
	$(ROUTE_OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1

$(BUILD)/6_eco.gds: $(BUILD)/6_eco.def $(BUILD)/klayout.lyt
	$(call stream,$<,$@)

# POWER BUMPS
# Source points for the IR check, as TOML lines of its [power] table.
$(BUILD)/bumps.toml: $(BUILD)/6_final.spef flow/bumps.tcl
	BUMPS_ODB=$(BUILD)/6_final.odb $(OPENROAD) flow/bumps.tcl 2>$(BUILD)/bumps.log | grep -v '^\[' > $@
