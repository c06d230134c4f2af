VIEWS          := $(BUILD)/views
VIEWS_ODB      ?= $(BUILD)/7_hold.odb
VIEWS_SPEF     := $(VIEWS_ODB:.odb=.spef)
VIEWS_WORK     ?= $(BUILD)
VIEWS_THREADS  ?= 4
VIEW_MODES     := func shift
VIEW_CORNERS   := SS FF
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
export VIEWS VIEWS_ODB VIEWS_SPEF

view_sdc    = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(SDC))
view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

.PHONY: views check-views selftest-views
views: $(VIEWS)/rate_transcoder.gds $(VIEWS)/rate_transcoder.lef $(VIEWS)/rate_transcoder.v \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rate_transcoder_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS)/rate_transcoder_$(mode).sdc \
           $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rate_transcoder_$(mode)_$(corner).lib))

# STAGE KEY
# The key, the logs and the model SDCs sit in VIEWS_WORK, so that views made
# from another database into another folder leave the flow's own alone.
$(VIEWS_WORK)/views.key: FORCE
	@mkdir -p $(VIEWS_WORK)
	@{ cat flow/views.tcl flow/fit_model.tcl $(SDC) $(SHIFT_SDC); echo '$(VIEWS_ODB) $(LIB_FILES)'; } | sha1sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# LAYOUT
$(VIEWS)/rate_transcoder.gds: $(VIEWS_ODB:.odb=.gds)
	@mkdir -p $(VIEWS)
	cp $< $@

# ABSTRACT AND NETLIST
$(VIEWS)/rate_transcoder.lef $(VIEWS)/rate_transcoder.v &: $(VIEWS_WORK)/views.key $(VIEWS_ODB)
	VIEW_STEP=abstract $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/views_abstract.log 2>&1

# PARASITICS
# The kit has one set of extraction rules, so the slow and the fast view are
# the same extraction.
$(VIEWS)/rate_transcoder_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS)
	cp $< $@

# CONSTRAINTS FOR THE CHIP
# Written after the block's own session has resolved the mean clock arrivals
# into reference pins on the built tree.
$(foreach mode,$(VIEW_MODES),$(VIEWS)/rate_transcoder_$(mode).sdc): $(VIEWS)/rate_transcoder_%.sdc: \
    $(VIEWS_WORK)/views.key $(VIEWS_ODB) $(VIEWS_SPEF) | $(SEQ_LIBS)
	VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=$(call view_sdc,$*) VIEW_LIB_FILES="$(LIB_FILES)" \
	    $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/views_$*_sdc.log 2>&1

# TIMING MODELS
# The models are written without the input drivers, because
# write_timing_model counts the clock port's driving cell into every arc and
# so hides hold at the level above. The drivers come back for the fit.
$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/views_$(mode)_model.sdc): $(VIEWS_WORK)/views_%_model.sdc: $(SDC) $(SHIFT_SDC)
	@mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell/d' $(call view_sdc,$*) > $@

$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/views_$(mode)_drivers.sdc): $(VIEWS_WORK)/views_%_drivers.sdc: $(SDC) $(SHIFT_SDC)
	@mkdir -p $(VIEWS_WORK)
	grep '^set_driving_cell' $(call view_sdc,$*) > $@

$(VIEWS)/rate_transcoder_%.lib: $(VIEWS_WORK)/views.key $(VIEWS_ODB) $(VIEWS_SPEF) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/views_$(mode)_model.sdc $(VIEWS_WORK)/views_$(mode)_drivers.sdc) | $(SEQ_LIBS)
	VIEW_STEP=model VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) VIEW_SDC=$(VIEWS_WORK)/views_$(view_mode)_model.sdc \
	    VIEW_DRIVERS=$(VIEWS_WORK)/views_$(view_mode)_drivers.sdc VIEW_RAW=$(VIEWS_WORK)/views_$*_raw.lib \
	    VIEW_LIB_FILES="$(subst _SS_,_$(view_corner)_,$(LIB_FILES))" \
	    $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/views_$*.log 2>&1

# VIEW READERS
# Each view is read by the tool that consumes it, and the model is timed
# against the flat block at its ports. CHECK_VIEWS names another folder.
CHECK_VIEWS ?= $(VIEWS)
CHECK_WORK  ?= build/views
check-views:
	tclsh checks/read_views.tcl $(CHECK_VIEWS) $(CHECK_WORK)

# The abstract of the views folder with its supply pins moved to M8.
selftest-views:
	@rm -rf $(SELFTEST)/views
	@mkdir -p $(SELFTEST)/views
	@for view in $(VIEWS)/rate_transcoder*; do ln -s $(abspath $$view) $(SELFTEST)/views/; done
	@rm $(SELFTEST)/views/rate_transcoder.lef
	@sed -f tests/cases/abstract_power_on_m8.sed $(VIEWS)/rate_transcoder.lef > $(SELFTEST)/views/rate_transcoder.lef
	@! cmp -s $(VIEWS)/rate_transcoder.lef $(SELFTEST)/views/rate_transcoder.lef || { echo "SELFTEST FAIL: abstract_power_on_m8.sed no longer applies"; exit 1; }
	$(call expect_failure,read_views,tclsh checks/read_views.tcl $(SELFTEST)/views $(SELFTEST)/read_views,^FAIL abstract: VDD)
