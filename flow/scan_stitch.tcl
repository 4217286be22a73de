source flow/setup.tcl
read_db $build/cts.odb
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -global -left 1 -right 1
set_wire_rc -clock -layer M5

# The clock trees are built, so the constraints are read again, as in the
# clock tree stage.
read_constraints_after_tree constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# A flop's clock is found by walking back from its clock pin through the tree's
# buffers and the clock gates to a clock port. Its leaf is the net on its clock
# pin.
proc clock_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] reaches no clock port"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "clock net [$net getName] reaches no clock port"
    }
  }
}

set flops {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match DFFASRHQN* $master_name]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set port [clock_port $leaf]
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$leaf getName]]
}

# CHAIN ORDER
# A shift path between two flops on one leaf has no skew to repair, and one
# between leaves needs hold buffers: on run r05, stitched before the tree,
# 10,130 of 12,701 links joined two leaves and took 6,540 hold buffers, while
# the 2,571 links within a leaf took one. So a chain takes all the flops of a
# leaf one after another.
#
# The scan ports are in the middle of the east edge. The clk leaves are sorted
# by the mean height of their flops and their flops cut into seven stripes of
# equal count; a leaf on a cut goes partly to each stripe. Each chain runs
# west through the leaves of the lower half of its stripe and back east
# through those of the upper half, so it starts and ends at the east edge.
# Within a leaf the flops are walked in columns of 4 um, alternately up and
# down, in the chain's direction. The axi_clk flops form the eighth chain in
# the same way.
proc column_order {flops direction} {
  set column_width 4.0
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {int(floor($x / $column_width))}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer -$direction [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}
# Groups of flops by leaf, each as {mean_x mean_y flops}.
proc leaf_groups {flops} {
  set by_leaf {}
  foreach flop $flops {
    dict lappend by_leaf [lindex $flop 3] $flop
  }
  set groups {}
  dict for {leaf members} $by_leaf {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  return $groups
}
proc u_order {flops} {
  set groups [lsort -real -index 1 [leaf_groups $flops]]
  set half [expr {[llength $groups] / 2}]
  set order {}
  foreach group [lsort -real -decreasing -index 0 [lrange $groups 0 [expr {$half - 1}]]] {
    lappend order {*}[column_order [lindex $group 2] decreasing]
  }
  foreach group [lsort -real -increasing -index 0 [lrange $groups $half end]] {
    lappend order {*}[column_order [lindex $group 2] increasing]
  }
  return $order
}

set clk_flops {}
foreach group [lsort -real -index 1 [leaf_groups [dict get $flops clk]]] {
  lappend clk_flops {*}[lindex $group 2]
}
set stripes 7
set chains {}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {$stripe * [llength $clk_flops] / $stripes}]
  set last [expr {($stripe + 1) * [llength $clk_flops] / $stripes - 1}]
  lappend chains [list clk [u_order [lrange $clk_flops $first $last]]]
}
lappend chains [list axi_clk [u_order [dict get $flops axi_clk]]]

# A chain never ends on a synchronizer's first stage: such a flop moves one
# place up its chain.
proc first_stage {inst} {
  return [regexp {u_(core|axi)_reset\.(u_port_first|srst_first)} [$inst getName]]
}
set ordered {}
foreach chain $chains {
  lassign $chain clock members
  set insts {}
  foreach flop $members {
    lappend insts [lindex $flop 0]
  }
  if {[first_stage [lindex $insts end]]} {
    set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
  }
  lappend ordered [list $clock $insts]
}

# SCAN ENABLE NEAR A POINT
# The scan enable is buffered into many nets by now. New loads take the net
# of the nearest scan flop.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
proc nearest_scan_enable {x y} {
  set best {}
  set best_distance inf
  foreach flop $::scan_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  return [[$best findITerm SE] getNet]
}

# OUTPUT NET OF A FLOP
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# SCAN INPUT OF A FLOP
# A flop with an asynchronous clear has no scan twin, so it gets a mux (AO22
# and an inverter on the enable) in front of D.
proc scan_input {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set enable [nearest_scan_enable $x $y]
  set inverter [odb::dbInst_create $::block [$::db findMaster INVx1_ASAP7_75t_R] ${name}_scan_inv]
  set mux [odb::dbInst_create $::block [$::db findMaster AO22x1_ASAP7_75t_R] ${name}_scan_mux]
  set enable_n [odb::dbNet_create $::block ${name}_scan_en_n]
  set mux_out [odb::dbNet_create $::block ${name}_scan_d]
  set data [[$inst findITerm D] getNet]
  [$inverter findITerm A] connect $enable
  [$inverter findITerm Y] connect $enable_n
  [$mux findITerm A1] connect $enable
  [$mux findITerm B1] connect $enable_n
  [$mux findITerm B2] connect $data
  [$mux findITerm Y] connect $mux_out
  [$inst findITerm D] connect $mux_out
  foreach cell [list $inverter $mux] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [$mux findITerm A2]
}

# STITCH
set old_tie_net [$block findNet scan_in_tie_low]
$old_tie_net setDoNotTouch 0
set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $ordered {
  lassign $chain clock insts
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  puts $report "chain $index clock $clock length [llength $insts] in $in_port out $out_port"

  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $insts {
    [scan_input $inst] connect $previous
    set previous [output_net $inst]
    puts $report "  [$inst getName]"
  }

  # The output port was tied low, behind its port buffer.
  set out_net [[$block findBTerm $out_port] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$out_port has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    set tie_net $out_net
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $insts end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$tie_net ne $out_net && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr index
}
close $report

if {[llength [$old_tie_net getITerms]] != 1} {
  error "[expr {[llength [$old_tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_in_tie]
odb::dbNet_destroy $old_tie_net

# REPAIR AND LEGALIZATION
# The new port nets are long. Their buffers are placed and the muxes
# legalized. Scan enable is free here, as in placement. The new loads on the
# flop outputs cost setup slack, which is repaired in the functional mode, and
# then the shift paths get their hold repair as the functional paths did after
# the tree: scan enable free, hold delay cells allowed for that repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_iterations 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
lower_port_hold_budgets 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]
read_constraints_after_tree constraints/func.sdc
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set_cmd_units -time ns -capacitance fF
set timing $reports/stitch_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
unset_case_analysis [get_ports scan_en]
set file [open $timing a]
puts $file "scan_en free:"
close $file
report_worst_slack -min >> $timing
report_tns -min >> $timing
set_case_analysis 0 [get_ports scan_en]

# SUMMARY
set summary [open $reports/scan_summary.txt w]
set index 0
foreach chain $ordered {
  lassign $chain clock insts
  set first [lindex $insts 0]
  set last [lindex $insts end]
  set crossings 0
  set previous_leaf ""
  foreach inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
  }
  puts $summary [format "chain %d  %-7s %5d flops  %4d leaf changes  first %s  last %s" $index $clock \
    [llength $insts] $crossings [$first getName] [$last getName]]
  incr index
}
close $summary
puts [exec cat $reports/scan_summary.txt]

write_db $build/stitch.odb
write_verilog $build/stitch.v
