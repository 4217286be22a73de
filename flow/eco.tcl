source flow/setup.tcl
read_db $build/route.odb
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# TIMING OF THE ROUTED DATABASE
# The extracted parasitics of the route stage, at both corners, and the
# constraints read again against the built tree.
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

set timing $reports/eco_timing.txt
set file [open $timing w]
puts $file "before the ECO"
close $file
report_worst_slack -max >> $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each net's connections and each instance's layout and place, so that the
# nets and cells that the repair touches can be found afterwards. The three
# threshold flavours of a cell share one layout, so a threshold swap changes
# neither wires nor pin access.
proc layout_of {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}
proc snapshot_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [layout_of [$inst getMaster]] $x $y"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
proc snapshot_insts {} {
  set insts {}
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [layout_of [$inst getMaster]] {*}[$inst getLocation]]
  }
  return $insts
}
set nets_before [snapshot_nets]
set insts_before [snapshot_insts]

# REPAIR
# The last violations after extraction: slew and capacitance within a 10%
# margin of their limits (the sign-off extraction reads a few pins slower
# than the flow's), setup in the functional mode, then
# hold with scan enable free and the hold delay cells allowed, as in the
# route stage. Setup is repaired by sizing, threshold swaps and pin swaps
# alone: on a routed database with extracted wires the resizer's buffer
# moves have no wire estimate (and its buffer removal stopped with a fault on
# run r06's). Hold buffers are inserted; the placement is legalized and the
# global route updated for the nets that change.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_iterations 50 -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 0.005 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

# Only the new and resized cells are legalized: every other cell is locked
# for the detailed placement and gets its own status back after it, so that
# no routed cell moves.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} continue
  if {[lindex [dict get $insts_before $name] 0] ne [layout_of [$inst getMaster]]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# REROUTE
# A cell that is new, resized or moved is changed (a threshold swap alone
# is not). A net whose connections, or whose cells' masters or places,
# changed loses its wires, and so do the nets of every cell within two
# microns and one row of a changed cell (old and new place): a neighbour's
# pin can lose its access to the wires that stay.
set insts_after [snapshot_insts]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [dict get $insts_after $name]} continue
  lappend changed $inst
}
set boxes {}
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(0.27 * $dbu)}]
foreach inst $changed {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  set places [list [list [$box xMin] [$box yMin]]]
  set name [$inst getName]
  if {[dict exists $insts_before $name]} {
    lappend places [lrange [dict get $insts_before $name] 1 2]
  }
  foreach place $places {
    lassign $place x y
    lappend boxes [list [expr {$x - $halo_x}] [expr {$y - $halo_y}] [expr {$x + $w + $halo_x}] [expr {$y + $h + $halo_y}]]
  }
}
# Instances by bins of 5 um, for the neighbour search.
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
}
set neighbours [dict create]
foreach inst $changed {
  dict set neighbours [$inst getName] $inst
}
foreach area $boxes {
  lassign $area x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach inst [dict get $bins "$bx,$by"] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        dict set neighbours [$inst getName] $inst
      }
    }
  }
}
set nets_after [snapshot_nets]
set reroute [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} continue
  dict set reroute $name $net
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set reroute [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $reroute {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "cells changed: [llength $changed], with neighbours: [dict size $neighbours]"
puts "nets to route again: $rerouted"

# A pin without an access point (DRT-1231) stops the router; that cell's
# nets and those of its neighbours lose their wires too, and the router runs
# again, five times at most.
proc reroute_around {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set box [$inst getBBox]
  set halo [expr {round(2.0 * $::dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set count 0
  foreach other [$::block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "routing again around $inst_name: $count more nets"
  return $count
}
set attempts 0
while {[catch {tee -variable route_log {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1}} message]} {
  incr attempts
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $route_log]
  if {$attempts > 5 || $pins eq ""} {
    error "detailed routing after the ECO stopped: $message"
  }
  foreach {match inst_name} $pins {
    incr rerouted [reroute_around $inst_name]
  }
}

set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
set report [open $reports/eco_checks.txt w]
puts $report "cells changed       [llength $changed]"
puts $report "cells beside them   [expr {[dict size $neighbours] - [llength $changed]}]"
puts $report "nets routed again   $rerouted"
puts $report "router violations   $violations"
puts $report "antenna nets        $antenna_nets"
puts $report "routed              [expr {[design_is_routed] ? "yes" : "no"}]"
close $report
puts [exec cat $reports/eco_checks.txt]

write_db $build/eco.odb
if {$violations || $antenna_nets || ![design_is_routed]} {
  error "routing after the ECO is not clean; see $reports/eco_checks.txt and $reports/eco_drc.rpt"
}

# EXTRACTION
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco.spef
}

set file [open $timing a]
puts $file "after the ECO, extracted"
close $file
report_worst_slack -max >> $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $timing
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $timing
puts [exec cat $timing]
