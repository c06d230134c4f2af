# The back-end stages take the Makefile's pinned thread count, so runs repeat.
BACKEND_THREADS := $(THREADS)
BACKEND_OPENROAD := openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

SHIFT_SDC ?= constraints/shift.sdc

# CORNERS
# Timing repair after the tree sees the slow and the fast corner together.
# The macros have one view, which serves both.
export CORNERS        := slow fast
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))

.PHONY: scan cts grid
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
grid: $(BUILD)/4_grid.odb

$(eval $(call stage_key,scan,flow/scan.tcl $(SDC),$(SYNC_FLOP_PATTERN)))
$(eval $(call stage_key,grid,flow/grid.tcl flow/pdn.tcl,))
$(eval $(call stage_key,cts,flow/cts.tcl flow/scan_order.tcl flow/shift_hold.tcl $(SDC) $(SHIFT_SDC),$(CORNERS) $(FAST_LIB_FILES)))

# SCAN CHAINS
$(BUILD)/3_scan.odb: $(BUILD)/scan.key $(BUILD)/3_place.odb
	$(BACKEND_OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1

$(BUILD)/scan_chains.txt: $(BUILD)/3_scan.odb ;
$(BUILD)/scan_chains_cts.txt: $(BUILD)/4_cts.odb ;

# CLOCK TREES AND TIMING REPAIR
# The functional pass builds the trees and repairs timing, and a second
# session repairs hold under the shift constraints.
$(BUILD)/4_cts.odb: $(BUILD)/cts.key $(BUILD)/3_scan.odb
	$(BACKEND_OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1
	SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) $(BACKEND_OPENROAD) flow/shift_hold.tcl > $(BUILD)/shift_hold.log 2>&1

# POWER GRID
# Drawn on the clocked database, so that a grid change reruns only the
# routing stages. The copy on the stitched database serves the flow gate and
# the early checks, which want the supplies in place.
$(BUILD)/4_grid.odb: $(BUILD)/grid.key $(BUILD)/4_cts.odb
	GRID_INPUT=$(BUILD)/4_cts.odb GRID_OUTPUT=$@ $(BACKEND_OPENROAD) flow/grid.tcl > $(BUILD)/grid.log 2>&1

$(BUILD)/3_grid.odb: $(BUILD)/grid.key $(BUILD)/3_scan.odb
	GRID_INPUT=$(BUILD)/3_scan.odb GRID_OUTPUT=$@ $(BACKEND_OPENROAD) flow/grid.tcl > $(BUILD)/grid_scan.log 2>&1
