set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "PASS: $message"
}

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set site 54
set track_pitch 48

# UTILIZATION AND OUTLINE
# Utilization is judged on the floorplan database, before the scan swap and
# the repairs grow the cells: standard cells and macros over the core.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
if {abs($utilization - 52) > 2} {
  fail [format "utilization at floorplan %.2f%%, planned 52 +- 2" $utilization]
} else {
  pass [format "utilization at floorplan %.2f%%" $utilization]
}

set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  if {abs($ratio - 1.6) > 0.05} {
    fail [format "%s aspect ratio %.3f, planned 1.6 +- 0.05" $name $ratio]
  } else {
    pass [format "%s aspect ratio %.3f (%.3f x %.3f um)" $name $ratio [microns [$box dx]] [microns [$box dy]]]
  }
}

# MACROS
# Positions follow the floorplan's rules: queue banks flush with the north
# and south core edges, channels of at least 5 um at each pin edge, pins
# facing the centre, a 12 um clock column west of the SW group, the state
# memory flush east in the band between the NE and SE groups, the weight
# memory flush north at the east end of the north centre span.
set banks {}
set state_memory {}
set weight_memory {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  switch [$master getName] {
    fakeram7_256x32 {
      if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index $inst
      } else {
        fail "queue bank [$inst getName] has no bank index"
      }
    }
    fakeregfile_64x64 { lappend state_memory $inst }
    fakeram7_64x21 { lappend weight_memory $inst }
    default { fail "macro [$inst getName] of [$master getName] is not in the plan" }
  }
}
if {[dict size $banks] != 16 || [llength $state_memory] != 1 || [llength $weight_memory] != 1} {
  fail "found [dict size $banks] queue banks, [llength $state_memory] state and [llength $weight_memory] weight memories"
  puts "FAILED: $failures checks"
  exit 1
}

set left [$core xMin]
set right [$core xMax]
set bottom [$core yMin]
set top [$core yMax]
set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_step [expr {int(ceil(($bank_width + 5000.0) / $site)) * $site}]
set column [expr {int(ceil(12000.0 / $site)) * $site}]
set planned {}
for {set position 0} {$position < 4} {incr position} {
  set east_x [expr {($right - $bank_width) / $site * $site - (3 - $position) * $bank_step}]
  dict set planned $position [list [expr {$left + $position * $bank_step}] [expr {$top - [[[dict get $banks 0] getMaster] getHeight]}] MY]
  dict set planned [expr {4 + $position}] [list $east_x [expr {$top - [[[dict get $banks 0] getMaster] getHeight]}] R0]
  dict set planned [expr {8 + $position}] [list [expr {$left + $column + $position * $bank_step}] $bottom MY]
  dict set planned [expr {12 + $position}] [list $east_x $bottom R0]
}
set misplaced 0
dict for {index inst} $banks {
  lassign [dict get $planned $index] x y orientation
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
    fail [format "bank %d at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" $index [microns [$box xMin]] [microns [$box yMin]] \
      [$inst getOrient] [microns $x] [microns $y] $orientation]
    incr misplaced
  }
}

set state_memory [lindex $state_memory 0]
set box [$state_memory getBBox]
set band_bottom [expr {$bottom + [[[dict get $banks 0] getMaster] getHeight]}]
set band_top [expr {$top - [[[dict get $banks 0] getMaster] getHeight]}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
if {[$state_memory getOrient] ne "R0" || $right - [$box xMax] >= $site ||
    abs(([$box yMin] + [$box yMax]) / 2 - $band_middle) > $track_pitch} {
  fail [format "state memory at (%.3f, %.3f) %s, planned flush east in the middle of the east band, R0" \
    [microns [$box xMin]] [microns [$box yMin]] [$state_memory getOrient]]
  incr misplaced
}

set weight_memory [lindex $weight_memory 0]
set box [$weight_memory getBBox]
set channel_edge [expr {[[[dict get $banks 4] getBBox] xMin] - 5000}]
set span_start [expr {[[[dict get $banks 3] getBBox] xMax] + 5000}]
if {[$weight_memory getOrient] ne "R0" || $top - [$box yMax] >= $track_pitch ||
    [$box xMax] > $channel_edge || $channel_edge - [$box xMax] >= $site || [$box xMin] < $span_start} {
  fail [format "weight memory at (%.3f, %.3f) %s, planned flush north at the east end of the north centre span, R0" \
    [microns [$box xMin]] [microns [$box yMin]] [$weight_memory getOrient]]
  incr misplaced
}
if {!$misplaced} {
  pass "18 macros in their planned places and orientations"
}

# Grid, track, rotation and channels of every macro.
set manufacturing_grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
set track_grid [$block findTrackGrid $m4]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned to [$inst getOrient]"
    incr illegal
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    fail "$name is off the manufacturing grid"
    incr illegal
  }
  if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
    fail "$name lies outside the core"
    incr illegal
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m4} continue
        set centre [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        if {($centre - $track_origin) % $track_step} {
          fail "$name pin [$mterm getName] is off the M4 tracks"
          incr illegal
        }
      }
    }
  }
  # The pins are on the west edge of the master, so on the east edge in MY.
  if {[$inst getOrient] eq "MY"} {
    set channel_left [$box xMax]
    set channel_right [expr {[$box xMax] + 5000}]
  } else {
    set channel_left [expr {[$box xMin] - 5000}]
    set channel_right [$box xMin]
  }
  if {$channel_left < $left || $channel_right > $right} {
    fail "$name has its pins against the core edge"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
      incr illegal
    }
    if {$channel_left < [$other_box xMax] && [$other_box xMin] < $channel_right &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name has a pin channel narrower than 5 um to [$other getName]"
      incr illegal
    }
  }
}
if {!$illegal} {
  pass "macros unrotated, on grid and track, inside the core, apart, with 5 um pin channels"
}

# PINS
# Each interface on its planned edge and span, on M4 or M5.
set north_span [list [expr {[[[dict get $banks 3] getBBox] xMax] + 5000}] [expr {[[[dict get $banks 4] getBBox] xMin] - 5000}]]
set south_span [list [expr {[[[dict get $banks 11] getBBox] xMax] + 5000}] [expr {[[[dict get $banks 12] getBBox] xMin] - 5000}]]
set band [list $band_bottom $band_top]
set clock_corner [list [$die xMin] [[[dict get $banks 8] getBBox] xMin]]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge none
  }
  switch -glob $name {
    enq_* { set plan [list north $north_span x] }
    deq_* { set plan [list south $south_span x] }
    s_axi_* { set plan [list west $band y] }
    clk - axi_clk - rst_n - axi_rst_n { set plan [list south $clock_corner x] }
    scan_* { set plan [list east $band y] }
    default { set plan [list none {0 0} x] }
  }
  lassign $plan planned_edge span axis
  set position [expr {$axis eq "x" ? $x : $y}]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {$edge ne $planned_edge || $position < [lindex $span 0] || $position > [lindex $span 1]} {
    fail [format "pin %s on the %s edge at (%.3f, %.3f), planned on the %s edge within %.3f to %.3f um" $name $edge \
      [microns $x] [microns $y] $planned_edge [microns [lindex $span 0]] [microns [lindex $span 1]]]
    incr misplaced
  } elseif {[llength [lsort -unique $layers]] != 1 || [lindex $layers 0] ni {M4 M5}} {
    fail "pin $name on [lsort -unique $layers]"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "$signal_pins pins on their planned edges"
}

# SCAN
# After the scan stage every flop is a scan flop, except the asynchronous
# clear flops of the reset synchronizers and of the port handshakes, which
# get a mux in front of D later.
set handshake_ports {enq_ready deq_valid s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
proc drives_port {iterm ports depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $ports} {
      return 1
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [drives_port $output $ports [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set scan_flops 0
set kept {}
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    continue
  }
  set name [$inst getName]
  if {[string match DFFASRHQN* [$master getName]] &&
      ([regexp {^u_(core|axi)_reset\.u_port_(first|second)$} $name] ||
       [drives_port [$inst findITerm QN] $handshake_ports 0])} {
    lappend kept $name
  } else {
    fail "flop $name ([$master getName]) is not a scan flop"
    incr unscanned
  }
}
if {!$unscanned} {
  pass "$scan_flops scan flops; asynchronous clear flops kept for the D mux: [lsort -dictionary $kept]"
}

# ROUTING LAYERS
# Signals stay on M1 to M7 in every setting of the flow.
set settings 0
foreach path [concat [glob flow/*.tcl] flow/config.mk] {
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    if {![regexp {ROUTING_LAYER|routing_layers|signal_layers|clock_layers} $line]} continue
    incr settings
    foreach layer [regexp -all -inline {M\d+} $line] {
      if {[string range $layer 1 end] > 7} {
        fail "$path:$number sets a routing layer above M7: [string trim $line]"
      }
    }
  }
  close $file
}
if {!$settings} {
  fail "no routing layer setting found in the flow"
} else {
  pass "$settings routing layer settings, none above M7"
}

if {$failures} {
  puts "FAILED: $failures checks"
  exit 1
}
puts "floorplan checks passed"
