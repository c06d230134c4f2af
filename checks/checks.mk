BUILD         ?= build/flow
CHECKS_BUILD  := build/checks
SELFTEST      := $(CHECKS_BUILD)/selftest
CHECK_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# The signed-off database is the timing ECO stage's.
FINAL_DB      ?= $(BUILD)/7_hold.odb
FINAL_SPEF    ?= $(BUILD)/7_hold.spef
SCAN_DB       ?= $(FINAL_DB)
CLOCKS_DB     ?= $(FINAL_DB)
CLOCKS_CORNER ?= SS
LANES_DB      ?= $(FINAL_DB)
SPEF_SS       := $(FINAL_SPEF)
SPEF_FF       := $(FINAL_SPEF)
PIN_TABLES    := doc/pins/north_client_pcs.csv doc/pins/south_line_framer.csv doc/pins/west_bus_and_test.csv

.PHONY: clock-table checks check-scan check-xprop check-clocks check-lanes pin-order lane-table check-selftest \
        selftest-scan selftest-xprop selftest-clocks selftest-lanes selftest-pins selftest-floorplan selftest-bench \
        compare-rtl check-buffer selftest-buffer selftest-compare check-power-up selftest-power-up inventory \
        check-rules selftest-rules
checks: check-scan check-xprop check-clocks check-lanes pin-order check-views check-rules

# SCAN SHIFT
check-scan: $(SCAN_DB) $(BUILD)/scan_chains_cts.txt
	checks/scan_shift.sh $(SCAN_DB) $(BUILD)/scan_chains_cts.txt $(CHECKS_BUILD)/scan_shift

# FOUR-STATE SIMULATION
check-xprop:
	checks/xprop.sh rtl $(CHECKS_BUILD)/xprop

# RELEASE 1.2 AGAINST THE ONE-ENTRY WRITE BUFFER
COMPARE_BASE ?= 790e86a
compare-rtl:
	checks/compare_rtl.sh $(COMPARE_BASE) rtl $(CHECKS_BUILD)/compare

check-buffer:
	checks/buffer_assertion.sh rtl $(CHECKS_BUILD)/buffer

# LANES WITH A STOPPED FORWARDED CLOCK THROUGH A CORE RESET
check-power-up:
	checks/lane_power_up.sh rtl $(CHECKS_BUILD)/power_up
	checks/lane_power_up.sh rtl $(CHECKS_BUILD)/power_up_sync +stale_request_sync

# LAYOUT RULES OVER THE WHOLE DIE
# The project's own decks (signoff/decks: spacing at short edges, width across the
# routing direction), which sign-off's drc also reads, run here over the whole GDS.
RULES_GDS ?= $(BUILD)/7_hold.gds
check-rules: $(RULES_GDS)
	checks/layout_rules.sh $(RULES_GDS) rate_transcoder $(CHECKS_BUILD)/rules

# CELLS, FLOPS, CLOCK TREE CELLS AND POWER AT SS
inventory: $(FINAL_DB)
	@ODB=$(FINAL_DB) SPEF=$(FINAL_SPEF) CORNER=SS $(CHECK_OPENROAD) checks/inventory.tcl | grep -E '^(INVENTORY|FAIL)'

# CLOCKS, SLVT SHARE AND UTILIZATION
# The extracted SPEF of the final database is used once it exists; before that the
# parasitics are estimated and the output says so.
check-clocks: $(CLOCKS_DB) $(BUILD)/3_place.odb
	@mkdir -p $(CHECKS_BUILD)
	@ODB=$(CLOCKS_DB) PLACED=$(BUILD)/3_place.odb CORNER=$(CLOCKS_CORNER) \
	    $(if $(wildcard $(FINAL_SPEF)),SPEF=$(FINAL_SPEF)) \
	    $(CHECK_OPENROAD) checks/clocks.tcl > $(CHECKS_BUILD)/clocks_$(CLOCKS_CORNER).log 2>&1; \
	    status=$$?; grep -v '^\[WARNING' $(CHECKS_BUILD)/clocks_$(CLOCKS_CORNER).log; exit $$status

# CLOCK ARRIVALS FOR THE INTEGRATION NOTES
clock-table: $(FINAL_DB)
	@for corner in SS FF; do \
	    ODB=$(FINAL_DB) SPEF=$(FINAL_SPEF) CORNER=$$corner $(CHECK_OPENROAD) checks/clock_table.tcl | grep -E '^(TABLE|FAIL)'; \
	done

# LANE TABLE
check-lanes lane-table: $(LANES_DB)
	tclsh checks/lane_table.tcl doc/lane_table.rst $(LANES_DB) $(if $(wildcard $(SPEF_SS)),$(if $(wildcard $(SPEF_FF)),$(SPEF_SS) $(SPEF_FF)))

# PIN ORDERS
pin-order: $(PIN_TABLES)
$(PIN_TABLES) &: $(FINAL_DB) checks/pin_order.tcl
	@mkdir -p $(CHECKS_BUILD)
	@ODB=$< PINS=doc/pins $(CHECK_OPENROAD) checks/pin_order.tcl > $(CHECKS_BUILD)/pin_order.log 2>&1; \
	    status=$$?; grep -v '^\[WARNING' $(CHECKS_BUILD)/pin_order.log; exit $$status

# SELF-TEST
# Each check is run on a bad input made from a good database by an edit in
# tests/cases, and must fail there with the expected finding.
define expect_failure
@mkdir -p $(SELFTEST)
@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
    echo "SELFTEST FAIL: $(1) passed on its bad input"; exit 1; \
elif ! grep -q -E '$(3)' $(SELFTEST)/$(1).log; then \
    echo "SELFTEST FAIL: $(1) failed, but without the finding '$(3)'"; exit 1; \
else \
    echo "selftest $(1) fails as it must: $$(grep -m1 -E '$(3)' $(SELFTEST)/$(1).log)"; \
fi
endef

define edit_database
@mkdir -p $(SELFTEST)
@IN=$(1) OUT=$(SELFTEST)/$(2).odb $(CHECK_OPENROAD) tests/cases/$(2).tcl > $(SELFTEST)/$(2)_edit.log 2>&1 \
    || { tail -3 $(SELFTEST)/$(2)_edit.log; exit 1; }
endef

check-selftest: selftest-scan selftest-xprop selftest-clocks selftest-lanes selftest-pins selftest-floorplan selftest-bench selftest-views \
                selftest-hold selftest-hold-avoid selftest-hold-branch selftest-buffer selftest-compare selftest-power-up selftest-rules
	@echo "SELFTEST PASS: every check fails on its bad input"

# One break of each rule of the own decks, in a small GDS that tests/cases/layout_rules_bad.py
# writes, and shapes beside them that keep the rules: ten markers exactly.
selftest-rules:
	@mkdir -p $(SELFTEST)
	@$${PYTHON_EXE:-python3} tests/cases/layout_rules_bad.py $(SELFTEST)/layout_rules_bad.gds
	$(call expect_failure,rules,checks/layout_rules.sh $(SELFTEST)/layout_rules_bad.gds rules_bad $(SELFTEST)/rules,^RULES FAIL: 10 markers)

selftest-scan: $(BUILD)/3_scan.odb $(BUILD)/scan_chains.txt
	$(call edit_database,$<,scan_si_open)
	$(call expect_failure,scan_shift,checks/scan_shift.sh $(SELFTEST)/scan_si_open.odb $(BUILD)/scan_chains.txt $(SELFTEST)/scan_shift,^chain +5 .*FAIL)

selftest-xprop:
	@rm -rf $(SELFTEST)/xprop_rtl
	@mkdir -p $(SELFTEST)/xprop_rtl
	@cp rtl/*.sv $(SELFTEST)/xprop_rtl/
	@sed -i -f tests/cases/xprop_warm_count.sed $(SELFTEST)/xprop_rtl/gmp_mapper.sv
	@! cmp -s rtl/gmp_mapper.sv $(SELFTEST)/xprop_rtl/gmp_mapper.sv || { echo "SELFTEST FAIL: xprop_warm_count.sed no longer applies"; exit 1; }
	$(call expect_failure,xprop,checks/xprop.sh $(SELFTEST)/xprop_rtl $(SELFTEST)/xprop,^XPROP FAIL)

# The test_mode run must catch a lane 0 receive reset that keeps its
# synchroniser in test mode.
selftest-bench:
	@rm -rf $(SELFTEST)/bench_rtl
	@mkdir -p $(SELFTEST)/bench_rtl
	@cp rtl/*.sv $(SELFTEST)/bench_rtl/
	@sed -i -f tests/cases/test_mode_lane0_bypass.sed $(SELFTEST)/bench_rtl/rate_transcoder.sv
	@! cmp -s rtl/rate_transcoder.sv $(SELFTEST)/bench_rtl/rate_transcoder.sv || { echo "SELFTEST FAIL: test_mode_lane0_bypass.sed no longer applies"; exit 1; }
	$(call expect_failure,bench,checks/bench_run.sh $(SELFTEST)/bench_rtl test_mode $(SELFTEST)/bench,^BENCH FAIL)

# With the mapper's strobe spacing removed, a read can hold the write buffer's head
# when the next superblock is taken, and the assertion must say so.
selftest-buffer:
	@rm -rf $(SELFTEST)/buffer_rtl
	@mkdir -p $(SELFTEST)/buffer_rtl
	@cp rtl/*.sv $(SELFTEST)/buffer_rtl/
	@sed -i -f tests/cases/mapper_strobe_spacing.sed $(SELFTEST)/buffer_rtl/gmp_mapper.sv
	@! cmp -s rtl/gmp_mapper.sv $(SELFTEST)/buffer_rtl/gmp_mapper.sv || { echo "SELFTEST FAIL: mapper_strobe_spacing.sed no longer applies"; exit 1; }
	$(call expect_failure,buffer,checks/buffer_assertion.sh $(SELFTEST)/buffer_rtl $(SELFTEST)/buffer,Assertion failed.*superblock taken while a read holds)

# A ready term that stalls a superblock by a cycle changes no port, only the cycles
# in which superblocks are taken.
selftest-compare:
	@rm -rf $(SELFTEST)/compare_rtl
	@mkdir -p $(SELFTEST)/compare_rtl
	@cp rtl/*.sv $(SELFTEST)/compare_rtl/
	@sed -i -f tests/cases/staging_ready_stall.sed $(SELFTEST)/compare_rtl/staging.sv
	@! cmp -s rtl/staging.sv $(SELFTEST)/compare_rtl/staging.sv || { echo "SELFTEST FAIL: staging_ready_stall.sed no longer applies"; exit 1; }
	$(call expect_failure,compare,checks/compare_rtl.sh $(COMPARE_BASE) $(SELFTEST)/compare_rtl $(SELFTEST)/compare,^DIFF .* taken )

# A write side taken as live without its beat keeps the request through the core reset and answers
# a report that powered up high, so a lane with a stopped clock leaves reset and presents entries
# never written.
selftest-power-up:
	@rm -rf $(SELFTEST)/power_up_rtl
	@mkdir -p $(SELFTEST)/power_up_rtl
	@cp rtl/*.sv $(SELFTEST)/power_up_rtl/
	@sed -i -f tests/cases/lane_request_kept.sed $(SELFTEST)/power_up_rtl/rx_fifo.sv
	@! cmp -s rtl/rx_fifo.sv $(SELFTEST)/power_up_rtl/rx_fifo.sv || { echo "SELFTEST FAIL: lane_request_kept.sed no longer applies"; exit 1; }
	$(call expect_failure,power_up,checks/lane_power_up.sh $(SELFTEST)/power_up_rtl $(SELFTEST)/power_up,^POWER-UP FAIL: .*while rx_fclk. was stopped)

$(SELFTEST)/clock_buffer_moved.odb: $(BUILD)/4_cts.odb tests/cases/clock_buffer_moved.tcl
	$(call edit_database,$<,clock_buffer_moved)

selftest-clocks: $(SELFTEST)/clock_buffer_moved.odb $(BUILD)/3_place.odb
	$(call expect_failure,clocks,ODB=$< PLACED=$(BUILD)/3_place.odb $(CHECK_OPENROAD) checks/clocks.tcl,^rx_fclk2 .*FAIL)

selftest-lanes: $(SELFTEST)/clock_buffer_moved.odb
	$(call expect_failure,lane_table,WORK=$(SELFTEST)/lane_table tclsh checks/lane_table.tcl $(SELFTEST)/lane_table.rst $<,^lane 2 SS .*missed.*skew)

selftest-pins: $(BUILD)/3_place.odb
	$(call edit_database,$<,pin_moved)
	$(call expect_failure,pin_order,ODB=$(SELFTEST)/pin_moved.odb PINS=$(SELFTEST)/pins $(CHECK_OPENROAD) checks/pin_order.tcl,^FAIL rx_valid1 lies on the south edge)

selftest-floorplan: $(BUILD)/3_scan.odb
	$(call edit_database,$<,macro_rotated)
	$(call expect_failure,floorplan,ODB=$(SELFTEST)/macro_rotated.odb CONFIG=flow/config.mk $(CHECK_OPENROAD) checks/floorplan.tcl,^FAIL macro .* in R180)
	$(call edit_database,$<,die_grown)
	$(call expect_failure,floorplan_die,ODB=$(SELFTEST)/die_grown.odb CONFIG=flow/config.mk $(CHECK_OPENROAD) checks/floorplan.tcl,^FAIL die 401.814 x 102.600 um)
