# Setup and hold times of an SRAM input under a mode's SRAM derates, at FF.
# SDC=constraints/func.sdc sta -no_splash -exit runs/probes/sram_check_derate.tcl
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
read_liberty $lib_dir/fakeram7_64x256.lib

set netlist [file join [file dirname [info script]] sram_check_derate.v]
read_verilog $netlist
link_design sram_check
create_clock -period 941 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]

# DERATES OF THE MODE
# Only the lines that name the macros: the rest derate the cells alike and move no check.
set channel [open $env(SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate .*fakeram7_64x256} $line]} {
    puts "sdc: $line"
    eval $line
  }
}
close $channel

# CHECK TIMES
# The figure is the check's own line of the report, with its derate applied.
set figures {}
foreach {kind delay} {hold min setup max} {
  set ::check_command "report_checks -to u_macro/we_in -path_delay $delay -format full -digits 1"
  with_output_to_variable report {
    eval $::check_command
  }
  if {![regexp "(-?\\d+\\.\\d)\\s+-?\\d+\\.\\d\\s+library $kind time" $report -> figure]} {
    puts "SRAM CHECK FAIL: no library $kind time in the report"
    exit 1
  }
  set figure [expr {abs($figure)}]
  puts [format "SRAM %s time at we_in: %.1f ps" $kind $figure]
  lappend figures $figure
}

if {[lindex $figures 0] >= 55.0 && [lindex $figures 1] >= 55.0} {
  puts "SRAM CHECK PASS: setup and hold derated by 10% (library 50.0 ps)"
} else {
  puts "SRAM CHECK FAIL: setup and hold times are not 10% over the library's 50.0 ps"
  exit 1
}
