source flow/setup.tcl
read_db $build/place.odb
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -global -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree is routed on M4 to M7. The platform's clock wire estimate is
# 51 ohm/um, far above M5's 19, and would build a tree twice as deep.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which arrives
# well before the registers. They are taken off their nets here and joined to
# the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clock_pins]"

# TREE
# The root buffer stands at the centre of the registers, which is the centre
# of the lists, and repair of the clock nets buffers the trunk from the
# southwest clock pins to it. Leaf clusters of up to 40 registers within
# 60 um keep the trees below the clock gates one level shallower than the
# default clusters do.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 60
repair_clock_nets

# CLOCK GATES
# Synthesis maps every gate to ICGx1 in RVT. As ICGx2 in SLVT a gate is about
# 18 ps faster at SS, and its registers are clocked that much earlier. The
# last delay buffer ahead of the ungated register tree is then taken out, so
# that both kinds of register move down together.
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}

set register_root [[[$block findNet clk_regs] getFirstOutput] getInst]
set feed [[$register_root findITerm A] getNet]
set delay [[$feed getFirstOutput] getInst]
if {![string match delaybuf_* [$delay getName]] || [llength [$feed getITerms]] != 2} {
  error "no single delay buffer ahead of [$register_root getName]"
}
set upstream [[$delay findITerm A] getNet]
[$register_root findITerm A] disconnect
[$register_root findITerm A] connect $upstream
odb::dbInst_destroy $delay
odb::dbNet_destroy $feed
puts "clock gates made ICGx2 SLVT: $gate_count, delay buffer ahead of [$register_root getName] removed"

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each memory gets a leaf buffer of its own beside its clock pin, driven from
# the net that feeds the nearest leaf buffer below the net the pin came from.
# The memory then sits at the depth of the registers, and a gated memory clock
# would stay behind its gate.
proc leaf_nets {net} {
  set leaves {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && [[$inst findITerm A] getNet] eq $net} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set drives_sink 1
    }
  }
  if {$drives_sink} {
    lappend leaves $net
  }
  return $leaves
}

set memory_pins {}
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  dict lappend memory_pins [[$iterm getInst] getName] $entry
}
dict for {name entries} $memory_pins {
  set inst [$block findInst $name]
  lassign [lindex $entries 0] iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$driver getInst]
    }
  }
  if {$best eq ""} {
    error "no register leaf below [$net getName] for $name"
  }
  set leaf_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] ${name}_clock_buffer]
  set leaf_net [odb::dbNet_create $block ${name}_clock]
  $leaf_net setSigType CLOCK
  [$leaf_buffer findITerm A] connect [[$best findITerm A] getNet]
  [$leaf_buffer findITerm Y] connect $leaf_net
  foreach entry $entries {
    [lindex $entry 0] connect $leaf_net
  }
  set inward [expr {[$inst getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu}]
  $leaf_buffer setLocation [expr {int($pin_x + $inward)}] [expr {int($pin_y)}]
  $leaf_buffer setPlacementStatus PLACED
  puts [format "%s: leaf buffer fed beside %s, %.1f um away" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# CLOCK SLEW
# The registers without a clock gate are sparse. The tree builder gives their
# leaf buffers 40 flops spread over up to 76 um and drives 11 to 23 of those
# leaves across half the die from each of two BUFx12f, whose nets carry about
# 115 fF. On run r05 those leaves gave 70.7 ps at TT on 52 register clock pins,
# against the limit of 60. Two repairs, each judged on the placement's
# estimate at SS: a tree buffer whose loads see more than 50 ps becomes a
# BUFx16f, a net that then still does and drives more than 8 tree buffers is
# split into groups of at most 6 by location, each group behind a BUFx16f of
# its own at the group's centre. The split nets' drivers are left as they are:
# their loads are tree buffers, and the registers behind them are already
# among the earliest.
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc tree_buffer_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend nets $net
  }
  return $nets
}
# Halves a list of {iterm x y} across its longer side until no part has more
# than size members.
proc split_groups {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

proc upsize_tree_buffers {strong} {
  set resized {}
  foreach net [tree_buffer_nets] {
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] getName] eq [$strong getName]} continue
    set worst [worst_load_slew $net]
    if {$worst > 50} {
      lappend resized [format "%s %s %.1f ps" [$inst getName] [[$inst getMaster] getName] $worst]
      $inst swapMaster $strong
    }
  }
  return $resized
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong [$db findMaster BUFx16f_ASAP7_75t_SL]
set resized [upsize_tree_buffers $strong]
estimate_parasitics -placement
set split {}
set group_count 0
foreach net [tree_buffer_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![string match BUF* [[$load getMaster] getName]]} continue
    lassign [$load getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] <= 8} continue
  set worst [worst_load_slew $net]
  if {$worst <= 50} continue
  set groups [split_groups $loads 6]
  lappend split [format "%s %d tree buffers %.1f ps, %d groups" [$net getName] [llength $loads] $worst \
    [llength $groups]]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set buffer [odb::dbInst_create $block $strong clock_split_$group_count]
    set group_net [odb::dbNet_create $block clock_split_net_$group_count]
    $group_net setSigType CLOCK
    foreach member $group {
      [lindex $member 0] connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr group_count
  }
}
puts "clock buffers made BUFx16f for slew: [llength $resized]"
foreach line $resized {
  puts "  $line"
}
puts "clock nets split for slew: [llength $split]"
foreach line $split {
  puts "  $line"
}
detailed_placement

# CLOCK BALANCE
# clk and axi_clk are synchronous, but the register port's tree is far
# shorter than the core's. Buffers at the axi_clk root delay it until its
# mean arrival at SS is within 10 ps of the core's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_pin [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set clk_mean [mean_clock_arrival clk ss]
set balance 0
while {[mean_clock_arrival axi_clk ss] < $clk_mean - 10} {
  if {$balance == 30} {
    error "axi_clk is still early after 30 balance buffers"
  }
  set root_net [[$block findBTerm axi_clk] getNet]
  set loads [$root_net getITerms]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] axi_clk_balance_$balance]
  set net [odb::dbNet_create $block axi_clk_balanced_$balance]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$axi_pin xMin] [expr {[$axi_pin yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  incr balance
}
detailed_placement
estimate_parasitics -placement
puts [format "axi_clk balance buffers %d, mean arrival at SS clk %.1f ps, axi_clk %.1f ps" $balance \
  [mean_clock_arrival clk ss] [mean_clock_arrival axi_clk ss]]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree is built.
read_constraints_after_tree constraints/func.sdc
estimate_parasitics -placement

set_cmd_units -time ns -capacitance fF
set unrepaired $reports/cts_timing_unrepaired.txt
report_worst_slack -max > $unrepaired
report_tns -max >> $unrepaired
report_worst_slack -min >> $unrepaired
report_tns -min >> $unrepaired
report_clock_skew >> $unrepaired
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $unrepaired
set_cmd_units -time ps -capacitance fF

# REPAIR
# Setup first, then hold at both corners. The chains are stitched after this
# stage, and their shift paths repaired there. Scan enable is free during the
# hold repair so that its own paths to the flops are repaired too. The hold
# delay cells are allowed for that repair only. The setup repair works on
# every violating endpoint, not on the worst alone.
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set_cmd_units -time ns -capacitance fF
set timing $reports/cts_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_clock_skew >> $timing
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $timing
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $timing
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $timing

# The trunk is the chain of buffers from each clock pin to its root buffer.
set trunk [open $reports/cts_trunk.txt w]
foreach port {clk axi_clk} {
  set net [[$block findBTerm $port] getNet]
  puts $trunk "$port"
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lassign [$inst getLocation] x y
    puts $trunk [format "  %-40s %-24s %7.1f %7.1f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set net [[$inst findITerm Y] getNet]
  }
  puts $trunk "  then [$net getName] with [llength [$net getITerms]] pins"
}
close $trunk
puts [exec cat $reports/cts_trunk.txt]

write_db $build/cts.odb
