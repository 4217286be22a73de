# The ECO level's repairs on its own routed and extracted database.
# The ECO stage routes the new nets once, on parasitics that were partly
# estimated; this stage reads that routed database with its extraction,
# mends what the extraction shows, routes the nets that it changes among the
# wires that stay, and extracts again. It writes eco.odb and eco.spef into
# its own folder (BUILD_DIR), where the finish stage takes them.
#
# Inputs (environment): START_DB and START_SPEF, the ECO stage's database and
# extraction; EDIT_TCL, the netlist edit, which names the new flops.
source flow/setup.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_cmd_units -time ps -capacitance fF
file mkdir $reports

set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
set timing $reports/post_timing.txt
proc report_state {title} {
  set file [open $::timing a]
  puts $file $title
  close $file
  report_worst_slack -max -digits 1 >> $::timing
  report_tns -max -digits 1 >> $::timing
  report_worst_slack -min -digits 1 >> $::timing
  report_tns -min -digits 1 >> $::timing
  report_check_types -max_slew -max_capacitance -violators >> $::timing
}
close [open $timing w]
report_state "start: the ECO stage's database, extracted"

# PINS BEFORE THE EDITS
# The pins of each net and the master of each cell, so that every net that
# this stage changes is routed again, and every other net keeps its wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set wired_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  dict set wired_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [[$inst getMaster] getName]
}

# CLOCK LEAVES OF THE NEW FLOPS
# The netlist edit hangs each new flop on the clock leaf of a frozen flop
# with a name like its own. In run r16 that put new select_wire flops 25 to
# 50 um from the frozen loads of three leaves, and the new overhead flops 50
# to 60 um from those of theirs: 37 clock pins, frozen ones among them, read
# 61 to 107 ps of slew at TT against 60, since each such flop draws a long
# branch from its leaf. Here a new flop counts as placed on its leaf when a
# frozen load of that leaf lies within 10 um of it. Any other new flop moves
# to the leaf of the same tree with the nearest frozen load within 10 um
# that holds fewer loads than the most that any leaf of the tree holds in
# the frozen design. The rest are grouped (each group within 30 um of its
# first flop by name, in one tree) and each group gets a leaf of its own: a
# buffer of the same cell as the leaf driver nearest the group's centre, at
# that centre, on that driver's input net or a branch of it (below), so
# that its flops see the latency of a leaf one level down like their
# neighbours.
set new_flops {}
set edit [open $::env(EDIT_TCL)]
while {[gets $edit line] >= 0} {
  if {[regexp {^odb::dbInst_create \$block \[\$db findMaster (\S+)\] \{(.+)\}$} $line -> master name]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend new_flops $inst
    }
  }
}
close $edit
if {![llength $new_flops]} {
  error "no new flop found in $::env(EDIT_TCL)"
}
set is_new [dict create]
foreach inst $new_flops {
  dict set is_new [$inst getName] 1
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc nearest_frozen {place leaf} {
  set best {}
  foreach other [dict get $leaf frozen] {
    set d [distance $place $other]
    if {$best eq {} || $d < $best} {
      set best $d
    }
  }
  return $best
}
set near_load 10000
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match clknet_leaf_* [$net getName]]} {
      return $iterm
    }
  }
  return NULL
}
# The leaves: driver place, frozen loads' places, load count and tree.
set leaves [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_* $name]} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre [$iterm getInst]]
    }
  }
  if {$driver eq {}} continue
  set frozen {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[dict exists $is_new [$inst getName]]} continue
    lappend frozen [centre $inst]
  }
  regsub {_leaf_[0-9]+_} $name {_} tree
  dict set leaves $name [dict create net $net driver $driver frozen $frozen loads $loads tree $tree]
}
set most [dict create]
dict for {name leaf} $leaves {
  set tree [dict get $leaf tree]
  set count [llength [dict get $leaf frozen]]
  if {![dict exists $most $tree] || $count > [dict get $most $tree]} {
    dict set most $tree $count
  }
}
# FROZEN LEAVES OVER THE LIMIT
# The edit took the wires off some frozen leaves that keep no new flop, and
# the ECO stage routed them again. In run r17 one of them,
# clknet_3_0_0_u_selector.bypass_clock (19 flops), came back with 84 of its
# 90 um on M2 and M3 where the frozen route had 49 um there: the same length
# and less cap, but its far flops read 64 ps at TT against 53.6 ps in the
# frozen design and 60 allowed; a BUFx24 in place of its BUFx16f gave 63.4
# ps, since the wire sets that slew. A leaf router takes the signal layers,
# so routing it again promises nothing. So a frozen leaf (a net of the tree
# whose loads are mostly flops, none of them new) that reads more than 61 ps
# at SS on the ECO stage's extraction is split: the half of its flops
# farthest from its driver move to a new leaf, a copy of that driver at
# their centre, on the driver's input net or a branch of it as below. Where
# the wire sets the slew, a pin reads 3% to 6% more at SS than at TT on run
# r17's extraction (66.1 against 64.0 ps on that leaf), so 61 ps at SS is 57
# to 59 ps at TT. Read here, before any edit, every net has its extraction.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set leaf_split_limit 61.0
set split_candidates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_* $name]} continue
  set driver [leaf_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set flops 0
  set loads 0
  set holds_new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
    if {[dict exists $is_new [$inst getName]]} {
      set holds_new 1
    }
  }
  if {$holds_new || $flops < 2 || 2 * $flops < $loads} continue
  set worst [worst_load_slew $net]
  if {$worst > $leaf_split_limit} {
    lappend split_candidates [list $name $worst]
  }
}
puts "frozen leaves over $leaf_split_limit ps at SS: [llength $split_candidates]"

set clock_report [open $reports/post_clock_leaves.txt w]
puts $clock_report "flop leaf_before leaf_after um_to_a_frozen_load_before um_to_the_new_load_or_driver"
set flops_moved 0
set beyond {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} continue
  set current [[$iterm getNet] getName]
  set place [centre $inst]
  set leaf [dict get $leaves $current]
  set d [nearest_frozen $place $leaf]
  if {$d eq {}} {
    set d -1000
  } elseif {$d <= $near_load} {
    continue
  }
  set best {}
  set best_d {}
  dict for {name other} $leaves {
    if {$name eq $current || [dict get $other tree] ne [dict get $leaf tree]} continue
    if {[dict get $other loads] >= [dict get $most [dict get $leaf tree]]} continue
    set od [nearest_frozen $place $other]
    if {$od eq {} || $od > $near_load} continue
    if {$best eq {} || $od < $best_d} {
      set best $name
      set best_d $od
    }
  }
  if {$best eq {}} {
    lappend beyond [list $inst $iterm $current $d]
    continue
  }
  $iterm disconnect
  $iterm connect [dict get $leaves $best net]
  dict set leaves $current loads [expr {[dict get $leaves $current loads] - 1}]
  dict set leaves $best loads [expr {[dict get $leaves $best loads] + 1}]
  incr flops_moved
  puts $clock_report [format "%s %s %s %.1f %.1f" [$inst getName] $current $best [expr {$d / 1000.0}] \
    [expr {$best_d / 1000.0}]]
}
set group_radius 30000
set new_leaves 0
set flops_on_new_leaves 0
# BRANCHES FOR NEW LEAVES
# In run r17 two new leaves hung on clknet_2_2_0_clk_regs, a trunk of 230 um
# whose far loads read 70 to 81 ps at TT in the frozen design: their inputs
# and 20 um more wire raised its cap from 35.4 to 40.9 fF, the input slew of
# its far leaf clknet_leaf_30_clk_regs from 74 to 95 ps at TT, and that
# leaf's frozen flops from 48 to 67 ps against 60; sizing the trunk's driver
# up to BUFx24 gave 67.1 ps on the extraction. So a new leaf hangs on the
# input net of the leaf driver that it copies only where every load of that
# net reads at most 50 ps at SS; on a net with less room it hangs on a
# branch of its own: a copy of that net's driver beside it, on the driver's
# own input net, which new leaves of that net share. The frozen trunk keeps
# its loads and its wires.
set trunk_room 50.0
set new_branches 0
set branches [dict create]
proc branch_for {parent} {
  global block branches trunk_room new_branches
  set name [$parent getName]
  if {[dict exists $branches $name]} {
    return [dict get $branches $name]
  }
  set driver NULL
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set worst [worst_load_slew $parent]
  if {$worst <= $trunk_room || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
      || [input_of $driver] eq "NULL"} {
    dict set branches $name $parent
    return $parent
  }
  set input [input_of $driver]
  incr new_branches
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_branch_eco_${new_branches}"]
  set net [odb::dbNet_create $block "clknet_branch_eco_${new_branches}_[regsub {^clknet_} $name {}]"]
  $net setSigType CLOCK
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  puts [format "new branch %s: %s (%s) beside %s on %s, for %s (loads read up to %.1f ps at SS)" [$net getName] \
    [$buffer getName] [[$driver getMaster] getName] [$driver getName] [[$input getNet] getName] $name $worst]
  dict set branches $name $net
  return $net
}
proc hang_on_new_leaves {beyond} {
  global block leaves most group_radius new_leaves flops_on_new_leaves clock_report
  while {[llength $beyond]} {
    lassign [lindex $beyond 0] seed
    set tree [dict get $leaves [lindex [lindex $beyond 0] 2] tree]
    set group {}
    set rest {}
    foreach entry $beyond {
      lassign $entry inst iterm current d
      if {[dict get $leaves $current tree] eq $tree && [llength $group] < [dict get $most $tree]
          && [distance [centre $seed] [centre $inst]] <= $group_radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set beyond $rest
    set x 0
    set y 0
    foreach entry $group {
      lassign [centre [lindex $entry 0]] cx cy
      incr x $cx
      incr y $cy
    }
    set place [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set nearest {}
    set nearest_d {}
    foreach entry $group {
      set current [lindex $entry 2]
      set od [distance $place [dict get $leaves $current driver]]
      if {$nearest eq {} || $od < $nearest_d} {
        set nearest $current
        set nearest_d $od
      }
    }
    foreach iterm [[dict get $leaves $nearest net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set parent NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set parent [$iterm getNet]
        set parent_input [[$iterm getMTerm] getName]
      }
    }
    if {$parent eq "NULL"} {
      error "leaf driver [$driver getName] has no input net"
    }
    set parent [branch_for $parent]
    incr new_leaves
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_leaf_eco_${new_leaves}"]
    set net [odb::dbNet_create $block "clknet_leaf_eco_${new_leaves}[string range $tree [string length clknet] end]"]
    $net setSigType CLOCK
    $buffer setLocation [lindex $place 0] [lindex $place 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $parent_input] connect $parent
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach entry $group {
      lassign $entry inst iterm current d
      $iterm disconnect
      $iterm connect $net
      incr flops_on_new_leaves
      puts $clock_report [format "%s %s %s %.1f %.1f" [$inst getName] $current [$net getName] [expr {$d / 1000.0}] \
        [expr {[distance [centre $inst] $place] / 1000.0}]]
    }
    puts "new leaf [$net getName]: [$buffer getName] ([[$buffer getMaster] getName]) on [$parent getName], [llength $group] flops"
  }
}
hang_on_new_leaves $beyond

set leaves_split 0
proc split_leaf {name worst} {
  global block is_new leaves_split
  set net [$block findNet $name]
  set driver [leaf_driver $net]
  set flops {}
  set holds_new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $is_new [$inst getName]]} {
      set holds_new 1
    }
    if {[[$inst getMaster] isSequential]} {
      lappend flops [list [distance [centre $driver] [centre $inst]] $iterm]
    }
  }
  if {$holds_new} {
    puts "leaf $name: a new flop joined it; not split"
    return
  }
  set far [lrange [lsort -integer -decreasing -index 0 $flops] 0 [expr {([llength $flops] + 1) / 2 - 1}]]
  set x 0
  set y 0
  foreach entry $far {
    lassign [centre [[lindex $entry 1] getInst]] cx cy
    incr x $cx
    incr y $cy
  }
  set input [input_of $driver]
  set parent [branch_for [$input getNet]]
  incr leaves_split
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_eco_${leaves_split}"]
  set split [odb::dbNet_create $block "clknet_split_eco_${leaves_split}_[regsub {^clknet_} $name {}]"]
  $split setSigType CLOCK
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [[$input getMTerm] getName]] connect $parent
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $split
    }
  }
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $split
  }
  puts [format "leaf %s: %.1f ps at SS; %d of its %d flops, %.1f to %.1f um from its driver, move to %s (%s) on %s" \
    $name $worst [llength $far] [llength $flops] [expr {[lindex $far end 0] / 1000.0}] [expr {[lindex $far 0 0] / 1000.0}] \
    [$split getName] [$buffer getName] [$parent getName]]
}
foreach candidate $split_candidates {
  split_leaf {*}$candidate
}

# PARASITICS
# Each net that keeps its wires and pins takes the extraction of START_SPEF,
# each net without wires the global router's estimate, merged by
# eco/merge_spef.py, as in the edit stage; a net that a repair changes takes
# the placement estimate until the next merge.
set wired_list $build/post_wired.txt
proc write_wired {} {
  set unwired 0
  foreach name [dict keys $::wired_pins] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [net_pins $net] eq [dict get $::wired_pins $name]} continue
    dict unset ::wired_pins $name
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr unwired
  }
  set file [open $::wired_list w]
  puts $file [join [dict keys $::wired_pins] "\n"]
  close $file
  return $unwired
}
proc merged_parasitics {} {
  global_route -congestion_report_file $::reports/post_congestion.rpt
  estimate_parasitics -global_routing -spef_file $::build/post_global.spef
  foreach corner {ss ff} {
    if {![file exists $::build/post_global_$corner.spef]} {
      error "the global route estimate wrote no $::build/post_global_$corner.spef"
    }
  }
  if {[catch {exec cmp -s $::build/post_global_ss.spef $::build/post_global_ff.spef}]} {
    error "the global route estimate differs between the corners; one merged SPEF would hold one of them"
  }
  puts [exec python3 eco/merge_spef.py $::env(START_SPEF) $::wired_list $::build/post_global_ss.spef \
    $::build/post_merged.spef]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/post_merged.spef
  }
}

# REPAIR
# Every placed cell is locked in legalization except the cells that this
# stage adds (new clock leaves included) and the cells that it resizes to
# another layout; a threshold swap keeps the layout and the wires. Each of
# three rounds repairs slew and capacitance within 10% of their limits,
# setup to a margin of 15 ps, since the nets that the repairs change are
# estimated until they are routed, hold to a margin of 5 ps with scan
# enable free and the hold delay cells allowed (run r16 ended 5.5 ps short
# of hold on new flops whose hold was repaired on estimated parasitics with
# no margin), and slew and capacitance again: in a first trial with two
# rounds and no second slew repair, the setup repair's upsized loads left
# four pins of one frozen net 4 ps over the slew limit.
proc layout_of {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} layout
  return $layout
}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists cell_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc unlock_resized {} {
  set count 0
  foreach inst $::locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set name [$inst getName]
    if {[layout_of [[$inst getMaster] getName]] eq [layout_of $::cell_before($name)]} continue
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict unset ::wired_pins [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr count
  }
  return $count
}
set setup_margin 15
set hold_margin 5
set unwired [write_wired]

# CLOCK SLEW OF THE LEAVES THAT KEEP NEW FLOPS
# A new flop within 10 um of a frozen load can still tip a leaf that the
# frozen tree left near the limit: in a trial on run r16's database, leaf
# clknet_leaf_30_clk_regs, which kept two new flops 4 um from its farthest
# frozen load, read 63.2 ps at TT on the merged parasitics. So every leaf
# that keeps new flops is read on the merged parasitics, and where a pin of
# it reads more than 55 ps at SS (sign-off's limit is 60 ps at TT; on run
# r16's tree a pin read 3% more at SS than at TT where the leaf's wire set
# its slew and up to 40% more where the driver did), its new flops move to
# new leaves of their own as above.
set leaf_slew_limit 55.0
merged_parasitics
set second {}
set given_up {}
dict for {name leaf} $leaves {
  set worst 0
  set news {}
  foreach iterm [[dict get $leaf net] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {[dict exists $is_new [$inst getName]]} {
      set d [nearest_frozen [centre $inst] $leaf]
      lappend news [list $inst $iterm $name [expr {$d eq {} ? -1000 : $d}]]
    }
  }
  if {[llength $news] && $worst > $leaf_slew_limit} {
    puts [format "leaf %s: %.1f ps at SS with %d new flops, which move to new leaves" $name $worst [llength $news]]
    lappend second {*}$news
    if {$worst > $leaf_split_limit} {
      lappend given_up [list $name $worst]
    }
  }
}
# A leaf that gives up its new flops here keeps only frozen flops, but its
# wires are gone and the router takes it again on the signal layers. In run
# r19 clknet_leaf_30_clk_regs (24 flops) did so and came back with 90 of its
# 118 um on M2 and M3 (frozen route: 34 of 113 um): its far flops read 66.0
# ps at TT against 48.0 ps in the frozen design and 60 allowed, with its
# BUFx16f driver at 21.8 ps and the wire making the rest. It had read 109.1
# ps at SS with its new flops. So such a leaf, where it read more than the
# split limit above, is split by the same rule as a frozen leaf over it.
if {[llength $second]} {
  hang_on_new_leaves $second
  foreach candidate $given_up {
    split_leaf {*}$candidate
  }
  incr unwired [write_wired]
}
close $clock_report
puts "new flops: [llength $new_flops], moved to another leaf: $flops_moved, on new leaves: $flops_on_new_leaves in $new_leaves leaves"
puts "nets unwired by the clock leaves: $unwired"
set resized 0
set round_slack {}
foreach round {1 2 3} {
  merged_parasitics
  set start_setup [sta::worst_slack -max]
  set start_hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 300
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  incr resized [unlock_resized]
  detailed_placement
  incr unwired [write_wired]
  lappend round_slack [format "round %d: setup %.1f ps, hold %.1f ps before" $round $start_setup $start_hold]
  puts "post-route repair, [lindex $round_slack end]"
}

# DRIVERS OF THE LAST SLEW MISSES
# The resizer's slew repair finds some nets over the limit and leaves them:
# on run r16's extraction a frozen AND3x1 drove four loads 16 um to 28 um
# away over 16.9 fF of wire, 313 ps at its output and 324 ps at its loads,
# and three rounds of repair_design left it so. Here the driver of each
# pin still over the limit is sized up, one drive strength of its own kind
# and threshold at a time, at most three times, until no pin is over the
# limit (an AND3x2 there gives 190 ps). A cell that the flow may not use is
# not taken.
proc slew_violators {} {
  tee -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc next_drive {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive suffix threshold]} {
    return {}
  }
  set best {}
  set best_drive {}
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_${threshold}] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    if {![regexp "^[string map {. \\.} $kind]x(\[0-9\]+)f?_ASAP7_75t_${threshold}\$" $name -> other]} continue
    if {$other > $drive && ($best eq {} || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}
set_cmd_units -time ps
set upsized {}
foreach step {1 2 3} {
  merged_parasitics
  set drivers [dict create]
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} break
  foreach name [dict keys $drivers] {
    set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
    set larger [next_drive $master]
    if {$larger eq {}} {
      puts "slew: $name ($master) has no larger drive"
      continue
    }
    replace_cell $name $larger
    lappend upsized "$name $master $larger"
    puts "slew: $name $master -> $larger"
  }
  incr resized [unlock_resized]
  detailed_placement
  incr unwired [write_wired]
}
merged_parasitics
lappend round_slack [format "after the rounds: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::worst_slack -min]]
report_state "after the repairs, merged parasitics"
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# ROUTING OF THE CHANGED NETS
# Every net without wires is routed: the global router gives it guides, and
# the detailed router connects it among the wires that stay. A pin without
# an access point (DRT-1231) stops the detailed router; the net of such a
# pin then loses its wires too and both routers run again, five times at
# most, as in the frozen flow's ECO stage.
set added 0
foreach inst [$block getInsts] {
  if {![info exists cell_before([$inst getName])]} {
    incr added
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr changed_nets
  }
}
puts "cells added: $added, frozen-layout cells resized: $resized, nets to route: $changed_nets"
set attempts 0
while {true} {
  global_route -congestion_report_file $reports/post_congestion.rpt
  if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/post_drc.rpt -verbose 1]} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/ ]+) does not have access point} $route_log]
  if {[incr attempts] > 5 || $pins eq ""} {
    error "detailed routing after the post-route repairs stopped: $message"
  }
  foreach {match inst_name pin} $pins {
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    puts "pin without access: $inst_name/$pin, net [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed_nets
    }
  }
}

set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set antenna_nets [check_antennas -report_file $reports/post_antennas.txt]
set report [open $reports/post_checks.txt w]
puts $report "new flops                   [llength $new_flops]"
puts $report "new flops moved to a leaf   $flops_moved"
puts $report "new flops on new leaves     $flops_on_new_leaves"
puts $report "new clock leaves            $new_leaves"
puts $report "new clock branches          $new_branches"
puts $report "frozen leaves split         $leaves_split"
puts $report "cells added                 $added"
puts $report "resized to another layout   $resized"
puts $report "drivers sized up for slew  [llength $upsized]"
puts $report "nets routed again           $changed_nets"
puts $report "router violations           $violations"
puts $report "antenna nets                $antenna_nets"
puts $report "routed                      [expr {[design_is_routed] ? "yes" : "no"}]"
puts $report "worst slack before routing  [join $round_slack {; }]"
close $report
puts [exec cat $reports/post_checks.txt]

write_db $build/eco.odb
if {$violations || $antenna_nets || ![design_is_routed]} {
  error "routing after the post-route repairs is not clean; see $reports/post_checks.txt and $reports/post_drc.rpt"
}

# EXTRACTION
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco.spef
}
report_state "after routing, extracted"
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $timing
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $timing
file delete $build/post_merged.spef $build/post_global_ss.spef $build/post_global_ff.spef
puts [exec cat $timing]
