# The back-end stages take the Makefile's pinned thread count, so runs repeat.
BACKEND_THREADS := $(THREADS)
BACKEND_OPENROAD := openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

# CORNERS
# Timing repair after the tree sees the slow and the fast corner together.
# The macros have one view, which serves both.
export CORNERS        := slow fast
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))

.PHONY: scan cts
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb

$(eval $(call stage_key,scan,flow/scan.tcl $(SDC),$(SYNC_FLOP_PATTERN)))
$(eval $(call stage_key,cts,flow/cts.tcl $(SDC),$(CORNERS) $(FAST_LIB_FILES)))

# SCAN CHAINS
$(BUILD)/3_scan.odb: $(BUILD)/scan.key $(BUILD)/3_place.odb
	$(BACKEND_OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1

$(BUILD)/scan_chains.txt: $(BUILD)/3_scan.odb ;

# CLOCK TREES AND TIMING REPAIR
$(BUILD)/4_cts.odb: $(BUILD)/cts.key $(BUILD)/3_scan.odb
	$(BACKEND_OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1
