# ECO on the routed database. Not yet a stage of the flow: on run r08 its
# detailed routing stopped on a pin without access (DRT-1231) next to a
# cell that the legalization had moved. It runs by hand with BUILD_DIR set
# to a build folder that holds route.odb and route.spef.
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

set block [ord::get_db_block]

# Each net's connections and each instance's master and place, so that the
# nets that the repair touches can be found afterwards.
proc snapshot {} {
  set nets {}
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set before [snapshot]

# REPAIR
# The last violations after extraction: setup in the functional mode, then
# hold with scan enable free and the hold delay cells allowed, as in the
# route stage. Setup is repaired by sizing, threshold swaps and pin swaps
# alone: on a routed database with extracted wires the resizer's buffer
# moves have no wire estimate (and its buffer removal stopped with a fault on
# run r06's). Hold buffers are inserted; the placement is legalized and the
# global route updated for the nets that change.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_iterations 50 -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 0.005 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# REROUTE
# A net whose connections, or whose cells' masters or places, changed loses
# its wires, and the detailed router routes it again around the others.
set after [snapshot]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to route again: $rerouted"
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
set report [open $reports/eco_checks.txt w]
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
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $timing
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $timing
puts [exec cat $timing]
