source flow/setup.tcl
read_db $build/place.odb
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# A flop's clock is found by walking back from its clock pin through the clock
# gates to a clock port.
proc clock_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock net [$net getName] reaches no clock port"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

set flops {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match DFFASRHQN* $master_name]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CHAIN ORDER
# The scan ports are in the middle of the east edge. The clk flops are cut
# into seven horizontal stripes of equal count. Each chain runs west through
# the lower half of its stripe and back east through the upper half, in
# columns of 4 um walked alternately up and down, so it starts and ends at the
# east edge. The axi_clk flops form the eighth chain in the same way.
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
proc u_order {flops} {
  set sorted [lsort -real -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  return [concat [column_order $lower decreasing] [column_order $upper increasing]]
}

set clk_flops [lsort -real -index 2 [dict get $flops clk]]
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
# legalized. Scan enable is free here, as in placement.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# SUMMARY
set summary [open $reports/scan_summary.txt w]
set index 0
foreach chain $ordered {
  lassign $chain clock insts
  set first [lindex $insts 0]
  set last [lindex $insts end]
  puts $summary [format "chain %d  %-7s %5d flops  first %s  last %s" $index $clock [llength $insts] \
    [$first getName] [$last getName]]
  incr index
}
close $summary
puts [exec cat $reports/scan_summary.txt]

write_db $build/stitch.odb
write_verilog $build/stitch.v
