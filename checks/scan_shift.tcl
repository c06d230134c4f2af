read_db $env(ODB)

# NETLIST
# Taps, fillers and decaps have no signal pin and no model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(NETLIST)

