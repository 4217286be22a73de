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

# PINS BEFORE THE EDITS
# Each signal pin with its net and its cell's layout and place. The three
# threshold flavours of a cell share one layout, so a threshold swap changes
# neither wires nor pin access.
proc pin_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
    set cell [list $layout {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set states [list [$inst getName] [[$iterm getMTerm] getName]] [list [$net getName] {*}$cell]
    }
  }
  return $states
}
set pins_before [pin_states]

# REPAIR
# The last violations after extraction: slew and capacitance within a 10%
# margin of their limits (the sign-off extraction reads a few pins slower
# than the flow's), setup in the functional mode, then hold with scan enable
# free and the hold delay cells allowed, as in the route stage. Setup is
# repaired first by threshold swaps alone, which keep every cell's layout, so
# that no wire changes. What is left is repaired by sizing and pin swaps: on
# a routed database with extracted wires the resizer's buffer moves have no
# wire estimate (and its buffer removal stopped with a fault on run r06's).
# Hold buffers are inserted only where the extracted hold slack is negative:
# the extracted wires gave sign-off's own setup and hold figures on run r09's
# database (-97.60 and -0.30 ps), so no margin is added, and the port budgets
# are not lowered as in the route stage. On run r11, 8 buffers for that
# margin alone cost a router pass over the whole die and 1,465 violations.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_iterations 50 -match_cell_footprint -skip_pin_swap -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -setup -repair_tns 100 -max_iterations 50 -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 0 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

# CHANGED CELLS AND NETS
# A cell is changed when it is new or its layout or place differs. A net is
# changed when one of its pins is new, gone, moved to another net or on a
# changed cell.
set pins_after [pin_states]
set changed_cells [dict create]
set changed_nets [dict create]
dict for {pin after} $pins_after {
  set before {}
  if {[dict exists $pins_before $pin]} {
    set before [dict get $pins_before $pin]
  }
  if {$before eq $after} continue
  dict set changed_nets [lindex $after 0] 1
  if {$before ne {}} {
    dict set changed_nets [lindex $before 0] 1
  }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    dict set changed_cells [lindex $pin 0] 1
  }
}
dict for {pin before} $pins_before {
  if {![dict exists $pins_after $pin]} {
    dict set changed_nets [lindex $before 0] 1
  }
}

# LEGALIZATION
# Only the changed cells are legalized: every other cell is locked for the
# detailed placement and gets its own status back after it, so that no
# routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF CHANGED NETS
# The given nets lose their wires, the global router gives them guides and
# the detailed router connects them among the wires that stay. The global
# route runs after the edits rather than around them, because
# global_route -end_incremental removes the wires of every net that it saw
# change, threshold swaps included (655 nets on run r09's database, of which
# 221 had changed). A plain global_route routes only the nets without wires.
# A pin without an access point (DRT-1231) stops the detailed router. On the
# routed databases of runs r06 and r09 this hit the scan enable pin of a flop
# whose net no edit had touched. The net of such a pin then loses its wires
# too, and both routers run again, five times at most.
proc route_nets {nets} {
  set routed 0
  set attempts 0
  while {true} {
    set removed 0
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    incr routed [llength $nets]
    puts "nets to route: [llength $nets], wires removed: $removed"
    global_route -congestion_report_file $::reports/eco_congestion.rpt
    # tee runs its command word for word, without substitution, so the
    # command is built as a list.
    if {![catch {tee -variable route_log [list detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1]} message]} {
      return $routed
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/ ]+) does not have access point} $route_log]
    if {[incr attempts] > 5 || $pins eq ""} {
      error "detailed routing after the ECO stopped: $message"
    }
    set nets {}
    foreach {match inst_name pin} $pins {
      set net [[[$::block findInst $inst_name] findITerm $pin] getNet]
      puts "pin without access: $inst_name/$pin, net [$net getName]"
      lappend nets $net
    }
  }
}

set nets {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
puts "cells changed: [dict size $changed_cells], nets changed: [llength $nets]"
set routed 0
if {[llength $nets]} {
  set routed [route_nets $nets]
}

set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
set report [open $reports/eco_checks.txt w]
puts $report "cells changed       [dict size $changed_cells]"
puts $report "nets routed again   $routed"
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
