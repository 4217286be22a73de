set read_lef_views 1
source flow/setup.tcl

read_verilog $build/synth.v
link_design doorway_txs
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE
# The frozen outline of the specification (section "Sizes and margins"): a
# die of 231.552 x 144.720 um, 1.6:1, with a margin of 2.16 um around the core
# for the pins. It was derived once from the frozen RTL at 52% utilization
# and stays fixed when the cell area moves. The margin is a whole number of
# sites (0.054), rows (0.27) and M4 tracks (0.048).
set die_width 231.552
set die_height 144.720
set margin 2.16
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lassign $core core_left core_bottom core_right core_top

# MACROS
# Four groups of four queue banks sit flush with the north and south core
# edges. Every pin edge has a channel of at least 5 um, and the pins face the
# centre: the west groups are mirrored (MY), the east groups are not (R0).
# The SW group leaves a 12 um column at the west edge for the clock entry.
set site 0.054
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc bank_index {inst} {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "queue bank [$inst getName] has no bank index in its name"
  }
  return $index
}
proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set banks {}
set state_memory {}
set weight_memory {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { dict set banks [bank_index $inst] $inst }
    fakeregfile_64x64 { lappend state_memory $inst }
    fakeram7_64x21 { lappend weight_memory $inst }
  }
}
if {[dict size $banks] != 16 || [llength $state_memory] != 1 || [llength $weight_memory] != 1} {
  error "expected 16 queue banks, one state memory and one weight memory"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channel 5.0
set bank_step [snap_up [expr {$bank_width + $channel}] $site]
set clock_column 12.0

set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
set west_start(north) $core_left
set west_start(south) [expr {$core_left + [snap_up $clock_column $site]}]
set east_last [snap_down [expr {$core_right - $bank_width}] $site]
foreach {group first y} [list north 0 $north_y south 8 $south_y] {
  for {set position 0} {$position < 4} {incr position} {
    set west_bank [dict get $banks [expr {$first + $position}]]
    set east_bank [dict get $banks [expr {$first + 4 + $position}]]
    place_memory $west_bank [expr {$west_start($group) + $position * $bank_step}] $y MY
    place_memory $east_bank [expr {$east_last - (3 - $position) * $bank_step}] $y R0
  }
}
set east_group_start [expr {$east_last - 3 * $bank_step - $channel}]

# The state memory sits in the east band between the NE and SE groups, flush
# with the east edge, pins facing west.
set state_memory [lindex $state_memory 0]
set state_master [$state_memory getMaster]
set band_middle [expr {($core_bottom + $core_top) / 2}]
place_memory $state_memory [snap_down [expr {$core_right - [microns [$state_master getWidth]]}] $site] \
  [expr {$band_middle - [microns [$state_master getHeight]] / 2}] R0

# The weight memory sits at the east end of the north centre span, flush with
# the north edge, pins facing west. Its height is no multiple of the M4 pitch,
# so it sits up to one track below the edge to keep its pins on track.
set weight_memory [lindex $weight_memory 0]
set weight_master [$weight_memory getMaster]
set weight_height [microns [$weight_master getHeight]]
set weight_x [snap_down [expr {$east_group_start - [microns [$weight_master getWidth]]}] $site]
place_memory $weight_memory $weight_x [snap_down [expr {$core_top - $weight_height}] 0.048] R0

# Every macro must lie inside the core, on the manufacturing grid, apart from
# every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    $inst setPlacementStatus FIRM
  }
}
set core_box [$block getCoreArea]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# CHANNELS
# Soft blockages keep logic out of the pin channels, which are left for hold
# buffers and routes.
foreach index [dict keys $banks] {
  set box [[dict get $banks $index] getBBox]
  set width [expr {round($channel * $dbu)}]
  if {[[dict get $banks $index] getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

# PINS
# Each interface has its edge. Pins on the north and south edges use M5, on
# the east and west edges M4.
set north_bank_top [expr {$core_top - $bank_height}]
set south_bank_top [expr {$core_bottom + $bank_height}]
set west_group_end(north) [expr {$west_start(north) + 4 * $bank_step}]
set west_group_end(south) [expr {$west_start(south) + 4 * $bank_step}]
set groups {enqueue {} dequeue {} register {} clocks {} scan {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    enq_* { dict lappend groups enqueue $name }
    deq_* { dict lappend groups dequeue $name }
    s_axi_* { dict lappend groups register $name }
    clk - axi_clk - rst_n - axi_rst_n { dict lappend groups clocks $name }
    scan_* { dict lappend groups scan $name }
    default { error "port $name has no planned edge" }
  }
}
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [dict get $groups enqueue]] \
  -region top:[expr {$west_group_end(north) + 2}]-[expr {$weight_x - 2}]
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [dict get $groups dequeue]] \
  -region bottom:[expr {$west_group_end(south) + 2}]-[expr {$east_group_start - 2}]
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [dict get $groups register]] \
  -region left:[expr {$south_bank_top + 1}]-[expr {$north_bank_top - 1}]
set_io_pin_constraint -group -order -pin_names {clk axi_clk rst_n axi_rst_n} \
  -region bottom:[expr {$core_left + 1}]-[expr {$west_start(south) - 1}]
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [dict get $groups scan]] \
  -region right:[expr {$south_bank_top + 1}]-[expr {$north_bank_top - 1}]
place_pins -hor_layers M4 -ver_layers M5

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# REPORT
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_box [$block getDieArea]
set die_width [microns [$die_box dx]]
set die_height [microns [$die_box dy]]
set core_width [microns [$core_box dx]]
set core_height [microns [$core_box dy]]
set core_area [expr {$core_width * $core_height}]
set report [open $reports/floorplan.txt w]
puts $report [format "die                  %.3f x %.3f um (%.3f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core                 %.3f x %.3f um (%.3f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "standard cell area   %.1f um2" $cell_area]
puts $report [format "tap cell area        %.1f um2" $tap_area]
puts $report [format "macro area           %.1f um2" $macro_area]
puts $report [format "utilization          %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "utilization, taps    %.2f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $reports/floorplan.txt]

write_db $build/floorplan.odb
