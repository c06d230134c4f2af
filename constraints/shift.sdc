# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RECEIVE CLOCKS
foreach lane {0 1 2 3} {
    create_clock -name rx_fclk$lane -period 10000 [get_ports rx_fclk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks rx_fclk*]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk*]

# BUS CLOCK
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Once the tree is built, a session that reads only this file times the clocks through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Shift mode holds scan shift on, and test mode on so that the reset pins act directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical timing view only, so they take twice the design's derate, on
# their arcs and on their setup and hold checks. A check is derated by its own factor: -late on
# setup and -early on hold, so 1.10 makes each 10% harder.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x21]

# MEAN CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 hclk} {
    set outside($clock) [at_mean_arrival $clock]
}

# NORTH, CLIENT PCS
# Every port takes half the shift period, from the mean clock arrival.
foreach lane {0 1 2 3} {
    set north [get_ports "rx_data$lane* rx_valid$lane"]
    set_input_delay {*}$outside(rx_fclk$lane) -max 5000 $north
    set_input_delay {*}$outside(rx_fclk$lane) -min 0 $north
}

# SOUTH, LINE FRAMER
set south_in [get_ports tx_strobe*]
set south_out [get_ports "tx_data* tx_stuff* tx_valid*"]
set_input_delay {*}$outside(core_clk) -max 5000 $south_in
set_input_delay {*}$outside(core_clk) -min 0 $south_in
set_output_delay {*}$outside(core_clk) -max 5000 $south_out
set_output_delay {*}$outside(core_clk) -min 0 $south_out

# WEST, AHB-LITE
set west_in [get_ports "hsel haddr* htrans* hwrite hsize* hwdata* hready"]
set west_out [get_ports "hrdata* hreadyout hresp"]
set_input_delay {*}$outside(hclk) -max 5000 $west_in
set_input_delay {*}$outside(hclk) -min 0 $west_in
set_output_delay {*}$outside(hclk) -max 5000 $west_out
set_output_delay {*}$outside(hclk) -min 0 $west_out

# SCAN PORTS
# Each chain stays in one clock domain, so a scan port is timed against the clock of the register
# that it meets, with half its period. Ports that meet no register, as before the chains are
# stitched, are left out.
set chain_clock {}
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -cells] {
        dict set chain_clock [get_full_name $register] [get_name $clock]
    }
}
foreach port [get_ports scan_in*] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set register [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $chain_clock $register]} continue
        set clock [dict get $chain_clock $register]
        set half [expr {[get_property [get_clocks $clock] period] / 2}]
        set_input_delay {*}$outside($clock) -max $half $port
        set_input_delay {*}$outside($clock) -min 0 $port
        break
    }
}
foreach port [get_ports scan_out*] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set register [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $chain_clock $register]} continue
        set clock [dict get $chain_clock $register]
        set half [expr {[get_property [get_clocks $clock] period] / 2}]
        set_output_delay {*}$outside($clock) -max $half $port
        set_output_delay {*}$outside($clock) -min 0 $port
        break
    }
}

# RESET INPUTS
# The resets are asynchronous to every clock. Test mode passes them around the synchronisers to
# every register, and they are bounded to one core period from the pin with the hold check cut.
set resets [get_ports "core_rst_n hresetn rx_rst_n*"]
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The bypass also carries the reset pins through the bus slave to its outputs. Only the scan
# outputs are observed while the chains shift, so these paths are not timed.
set_false_path -from $resets -to $west_out

# CROSSINGS INTO core_clk
# Gray write pointers, Gray drop counts, the cleared reports and beats of the lanes, and the bus request
# level, enter through two-flop synchronisers. The first stage is bounded to one core period.
set core_first_stages [get_cells {
    *u_fifo.g_write_pointer_sync*.u_sync.meta*
    *u_fifo.g_drop_sync*.u_sync.meta*
    *u_fifo.u_write_cleared_sync.meta*
    *u_fifo.u_write_beat_sync.meta*
    *u_req_sync.meta*
}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks "rx_fclk* hclk"] -to $core_first_stages
set_false_path -hold -from [get_clocks "rx_fclk* hclk"] -to $core_first_stages

# FIFO entries are read only behind the synchronised write pointer, which reaches the reader at
# least two core cycles after the write. Bounded to one core period, an entry settles before that.
set fifo_entries [get_cells *u_fifo.g_entry*.value*]
set_max_delay 941 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# The bus request fields are held while the request level is high, and the core takes them only
# after its synchroniser, so one core period is ample.
set request_fields [get_cells "*u_bridge_bus.req_write* *u_bridge_bus.req_addr* *u_bridge_bus.req_wdata*"]
set_max_delay 941 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# CROSSINGS INTO THE RECEIVE CLOCKS
# Gray read pointers and the clear request of the lane handshake enter through two-flop
# synchronisers. The first stage is bounded to one core period.
set lane_first_stages [get_cells {
    *u_fifo.g_read_pointer_sync*.u_sync.meta*
    *u_fifo.u_clear_request_sync.meta*
}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $lane_first_stages

# CROSSINGS INTO hclk
# The acknowledge level enters through a two-flop synchroniser, bounded to one core period.
set bus_first_stages [get_cells *u_ack_sync.meta*]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $bus_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $bus_first_stages

# The response fields are held while the acknowledge level is high, and the bus half takes them
# only after its synchroniser, so one core period is ample.
set response_fields [get_cells "*u_bridge_core.ack_error* *u_bridge_core.ack_rdata*"]
set_max_delay 941 -ignore_clock_latency -from $response_fields -to [get_clocks hclk]
set_false_path -hold -from $response_fields -to [get_clocks hclk]
