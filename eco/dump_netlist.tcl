# NETLIST DUMP
# One line per cell, pin and port, with the database's own names, for
# eco/eco_netlist.py. Reads a database (DB) or a Verilog netlist (NETLIST).
if {[info exists ::env(NETLIST)]} {
  set read_lef_views 1
}
source flow/setup.tcl
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design doorway_txs
} else {
  read_db $::env(DB)
}

set block [ord::get_db_block]
set out [open $::env(DUMP) w]
foreach term [$block getBTerms] {
  set net [$term getNet]
  puts $out "T\t[$term getName]\t[$term getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "C\t[$inst getName]\t[$master getName]\t[$inst getPlacementStatus]\t[join [$inst getLocation] ,]\t[$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $out "P\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $out
puts "netlist written to $::env(DUMP)"
