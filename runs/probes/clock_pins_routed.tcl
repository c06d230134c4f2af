# Probe of runs/23_clock_tree_fourth_attempt.rst: core clock arrivals at SS
# of a routed database from its SPEF, the SDC read after the SPEF.
#   ODB=<db> SPEF=<spef> OUT=<file> openroad -exit clock_pins_routed.tcl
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
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source [file join [file dirname [info script]] clock_pins.tcl]
