BUILD    := build/flow
THREADS  := 8
RTL      ?= $(sort $(wildcard rtl/*.sv))
SDC      ?= constraints/func.sdc

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow scripts' flow folder)
endif
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
# The technology LEF is the kit's with the design rule manual's end-of-line
# spacing on M1 to M3 (flow/tech_lef.py), written into the build folder.
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export TECH_LEF := $(BUILD)/lef/asap7_tech_1x_201209.lef
export LEF_FILES := $(TECH_LEF) \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export LIB_FILES := $(foreach vt,L R, \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                      $(BUILD)/lib/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                    $(LIB_DIR)/fakeram7_64x256.lib \
                    $(LIB_DIR)/fakeram7_64x21.lib
export SDC_FILE  := $(abspath $(SDC))
export NETLIST   := $(BUILD)/1_synth.v
export THREADS
export BUILD

# Synchroniser flops stay plain flops, outside the scan chains.
export SYNC_FLOP_PATTERN := sync\.(meta|q)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan place picture FORCE
synth: $(BUILD)/synth.done
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
picture: doc/placed_layout.png doc/routed_layout.png

# STAGE KEYS
# A key file is rewritten only when the hash of its stage's inputs changes, so
# a stage restarts on a change of content and never on a touched file alone.
# A missing input stops the key, since a hash without it would differ from
# the next run's and restart the stage there.
define stage_key
$(BUILD)/$(1).key: FORCE
	@mkdir -p $(BUILD)
	@cat $(2) > /dev/null
	@{ cat $(2); echo '$(3)'; } | sha1sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

$(eval $(call stage_key,synth,flow/synth flow/config.mk $(RTL) $(SDC),$(THREADS)))
$(eval $(call stage_key,floorplan,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/tech_lef.py,$(SYNC_FLOP_PATTERN)))
$(eval $(call stage_key,place,flow/place.tcl $(SDC),$(SYNC_FLOP_PATTERN)))

# CLOCK GATE TIMING
# The sequential libraries give the clock gates' clock arcs a 'when' on ENA
# and SE, and OpenSTA then passes no clock edge through a gate whose enable is
# held by case analysis, so registers behind gates go untimed in shift.
# Run-time copies without the condition are read at every stage.
SEQ_LIBS := $(foreach corner,SS FF,$(foreach vt,L R,$(BUILD)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(SEQ_LIBS): $(BUILD)/lib/%: $(LIB_DIR)/%
	@mkdir -p $(dir $@)
	sed -e 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.new
	@! grep -q 'when : "(ENA)' $@.new
	mv $@.new $@

# SYNTHESIS
# The netlist is replaced only when its text changes.
$(BUILD)/synth.done: $(BUILD)/synth.key
	VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(SDC_FILE) WORK_HOME=$(abspath $(BUILD))/orfs \
	    NUM_CORES=$(THREADS) flow/synth $(NETLIST) > $(BUILD)/synth.log 2>&1
	@touch $@

$(NETLIST): $(BUILD)/synth.done ;

# TECHNOLOGY LEF
$(TECH_LEF): $(KIT_TECH_LEF) flow/tech_lef.py
	@mkdir -p $(dir $@)
	python3 flow/tech_lef.py $< $@.new
	mv $@.new $@

# FLOORPLAN, MACROS, PINS AND POWER GRID
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.key $(NETLIST) | $(SEQ_LIBS) $(TECH_LEF)
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1

# PLACEMENT
$(BUILD)/3_place.odb: $(BUILD)/place.key $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1

# LAYOUT PICTURE
# Cells are drawn as boxes coloured by kind, from a dump of the placed database.
doc/placed_layout.png: $(BUILD)/3_place.odb flow/picture.tcl flow/picture.py
	ODB=$< BOXES=$(BUILD)/3_place.boxes $(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	BOXES=$(BUILD)/3_place.boxes PNG=$@ klayout -zz -r flow/picture.py >> $(BUILD)/picture.log 2>&1

# The routed picture shows the signal metals of the signed-off GDS, the
# timing ECO's.
doc/routed_layout.png: $(BUILD)/7_hold.gds flow/routed_picture.py
	GDS=$< PNG=$@ klayout -zz -r flow/routed_picture.py > $(BUILD)/routed_picture.log 2>&1

# LATER STAGES AND OWN CHECKS
-include flow/backend.mk
-include flow/route.mk
-include flow/hold.mk
-include flow/views.mk
-include checks/checks.mk

# FLOW GATE
# Stops on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply, in both modes.
GATE_ODB ?= $(BUILD)/3_place.odb
.PHONY: gate
gate: $(GATE_ODB)
	@for mode in func shift; do \
	    GATE_ODB=$(GATE_ODB) GATE_MODE=$$mode $(OPENROAD) flow/gate.tcl > $(BUILD)/gate_$$mode.log 2>&1; \
	    grep -E "^(FAIL|GATE|  )" $(BUILD)/gate_$$mode.log; \
	    grep -q "^GATE PASS" $(BUILD)/gate_$$mode.log || exit 1; \
	done

# CONTINUOUS INTEGRATION
# Function checks, the lane power-up test and the layout rule decks' self-test, the flow through
# placement and scan stitching, early sign-off on the placed database, and the floorplan and scan
# targets.
.PHONY: ci
ci:
	signoff run signoff/rate_transcoder.toml --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) check-power-up
	$(MAKE) selftest-rules selftest-hold-avoid
	$(MAKE) scan $(BUILD)/3_grid.odb
	$(MAKE) gate GATE_ODB=$(BUILD)/3_grid.odb
	signoff run signoff/rate_transcoder.toml --early $(BUILD)/3_grid.odb --out build/ci/early
	ODB=$(BUILD)/3_grid.odb CONFIG=flow/config.mk $(OPENROAD) checks/floorplan.tcl

# SIGN-OFF
# Every stage from the netlist to the timing ECO's GDS, then the whole sign-off run beside the
# hand-off views (neither reads the other), then the project's own checks, two
# at a time. It takes hours.
.PHONY: signoff signoff-whole
signoff:
	$(MAKE) eco
	$(MAKE) hold
	status=0; \
	$(MAKE) -k -j3 signoff-whole views VIEWS_THREADS=3 || status=1; \
	$(MAKE) -k -j2 check-xprop check-scan check-clocks lane-table pin-order check-views check-rules || status=1; \
	$(MAKE) check-clocks CLOCKS_CORNER=FF || status=1; \
	$(MAKE) check-clocks CLOCKS_CORNER=TT || status=1; \
	exit $$status

signoff-whole:
	signoff run signoff/rate_transcoder.toml -j $(THREADS) --record --out build/signoff/release
