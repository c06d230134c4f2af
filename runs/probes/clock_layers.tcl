# Probe of runs/23_clock_tree_fourth_attempt.rst: global route of a database
# again with the clock nets on the layers CLOCK_LAYERS, then the core clock
# arrivals at SS from global-route parasitics, one line per clock pin.
#   ODB=<db> CLOCK_LAYERS=M6-M7 OUT=<file> THREADS=3 openroad -exit clock_layers.tcl
set platform $env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $env(ODB)
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $env(THREADS)
set_routing_layers -signal M1-M7 -clock $env(CLOCK_LAYERS)
foreach {layer adjustment} {M1 0.8 M2 0.5 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_pins.tcl]
