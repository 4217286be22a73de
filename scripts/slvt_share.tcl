read_db $::env(DB)

# CELLS BY THRESHOLD
# Taps (class CORE WELLTAP, also the end caps here), fillers and decaps (class
# CORE SPACER) are physical only and are not counted.
set counts {L 0 R 0 SL 0}
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $threshold
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

# REPORT
set lines {}
lappend lines "threshold share of [file tail $::env(DB)]"
lappend lines [format "%-10s %7d" cells $cells]
lappend lines [format "%-10s %7d (taps, fillers and decaps, not counted)" physical $physical]
foreach {threshold name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $threshold]
  lappend lines [format "%-10s %7d %6.2f%%" $name $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]
set limit 28.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
set failures {}
if {!$cells} {
  lappend failures "no standard cells"
}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] cells of no known threshold, among them [lrange [lsort -unique $unknown] 0 4]"
}
if {$share > $limit} {
  lappend failures [format "SLVT is %.2f%% of the cells, limit %.2f%%" $share $limit]
}
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
lappend lines [expr {[llength $failures] ? "SLVT share FAILED" : [format "SLVT share passed, %.2f%% against %.2f%%" $share $limit]}]

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
  exit 1
}
