# CELLS OF A DATABASE
# Standard cells only: macros, taps and end caps (CORE WELLTAP), fillers and
# decaps (CORE SPACER) are left out. Each cell maps to its location and
# orientation.
proc placements {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $database
  if {![dict size $cells]} {
    error "$path has no standard cells"
  }
  return $cells
}

set start [placements $::env(START_DB)]
set measured [placements $::env(DB)]

# COUNTS
# A start cell is unmoved when a cell of the same name stands at the same
# location with the same orientation. Resized and threshold-swapped cells
# count as unmoved if they stay in place.
set unmoved 0
set moved 0
set removed 0
dict for {name place} $start {
  if {![dict exists $measured $name]} {
    incr removed
  } elseif {[dict get $measured $name] eq $place} {
    incr unmoved
  } else {
    incr moved
  }
}
set added 0
dict for {name place} $measured {
  if {![dict exists $start $name]} {
    incr added
  }
}

# REPORT
set limit 97.0
set share [expr {100.0 * $unmoved / [dict size $start]}]
set lines {}
lappend lines "standard cells of the start database still in place"
lappend lines "start database      $::env(START_DB)"
lappend lines "measured database   $::env(DB)"
lappend lines [format "start cells         %d" [dict size $start]]
lappend lines [format "unmoved             %d" $unmoved]
lappend lines [format "moved               %d" $moved]
lappend lines [format "removed             %d" $removed]
lappend lines [format "added               %d" $added]
lappend lines [format "unmoved share       %.2f%% (at least %.0f%%)" $share $limit]
if {$share < $limit} {
  lappend lines "FAIL: unmoved share [format %.2f $share]% is below $limit%"
} else {
  lappend lines "unmoved share passes"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$share < $limit} {
  error "unmoved share below $limit%"
}
