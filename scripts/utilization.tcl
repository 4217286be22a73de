# AREAS
# Standard cells and macros over the core. Taps (class CORE WELLTAP, also the
# end caps here), fillers and decaps (class CORE SPACER) are physical only and
# are left out.
proc areas {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  odb::dbDatabase_destroy $database
  if {$core_area <= 0} {
    error "$path has no core"
  }
  return [list $cell_area $macro_area $physical_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

set floorplan [areas $::env(FLOORPLAN_DB)]
set measured [areas $::env(DB)]

# REPORT
# The floorplan is sized from the synthesized netlist, so the limit holds at
# the floorplan database. The scan swap, the tree and the repairs add area
# later, and that growth is reported.
set limit 52.0
if {[info exists ::env(UTILIZATION_LIMIT)]} {
  set limit $::env(UTILIZATION_LIMIT)
}
set failed [expr {[lindex $floorplan 4] > $limit}]
set lines {}
lappend lines "utilization: standard cells and macros over the core"
lappend lines [format "%11s %10s %10s %13s %10s  %s" utilization "cells um2" "macro um2" "physical um2" "core um2" database]
set databases [list $::env(FLOORPLAN_DB) $floorplan]
if {[file normalize $::env(DB)] ne [file normalize $::env(FLOORPLAN_DB)]} {
  lappend databases $::env(DB) $measured
}
foreach {path figures} $databases {
  lassign $figures cell_area macro_area physical_area core_area utilization
  lappend lines [format "%10.2f%% %10.1f %10.1f %13.1f %10.1f  %s" $utilization $cell_area $macro_area \
    $physical_area $core_area [file tail $path]]
}
set growth [expr {[lindex $measured 4] - [lindex $floorplan 4]}]
lappend lines [format "%s: %+.2f points over the floorplan, %+.2f points against %.1f%%" [file tail $::env(DB)] \
  $growth [expr {[lindex $measured 4] - $limit}] $limit]
lappend lines [format "rule: at most %.1f%% at the floorplan database" $limit]
if {$failed} {
  lappend lines [format "FAIL: utilization at the floorplan %.2f%%, limit %.1f%%" [lindex $floorplan 4] $limit]
  lappend lines "utilization FAILED"
} else {
  lappend lines "utilization passed"
}

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$failed} {
  exit 1
}
