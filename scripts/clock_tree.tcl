set corner $::env(CORNER)
if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set corners [list $corner]
source flow/setup.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The port budgets count from the mean arrival of a built tree.
set clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Without extracted parasitics the wires are estimated from the global route
# when the database holds one, else from placement. A routed database must
# come with its extracted SPEF. Clock wires are estimated on M5, as in the
# clock tree stage, because the platform's clock estimate is far above the
# resistance of the clock layers.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  set guided 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] is routed: give the extracted parasitics in SPEF"
    }
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$guided} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# SINKS
# Every register clock pin and every SRAM clock pin. Clock gates are not
# sinks, the registers behind them are.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$inst getName]/[$mterm getName]]
    if {[get_property [$pin liberty_port] is_clock]} {
      dict set sinks [get_full_name $pin] [list $pin macro]
    }
  }
}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name] || [string match ICG* [[[$pin instance] cell] name]]} continue
  dict set sinks $name [list $pin register]
}

# ARRIVALS
# The late arrival of each clock's rising edge, in ps, at either transition of
# the pin. The path iterator reads stored arrivals, so the timing is updated
# first.
sta::find_timing -full_update
proc rise_arrivals {pin} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
        dict set arrivals $clock $time
      }
    }
    $paths finish
  }
  return $arrivals
}

set limits {clk {350 80} axi_clk {420 80}}
set failures {}
dict for {clock limit} $limits {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  dict set sources $clock [dict get [rise_arrivals $source] $clock]
}
set unreached {}
set unlisted {}
set arrivals {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  set found [rise_arrivals $pin]
  if {![dict size $found]} {
    lappend unreached $name
  }
  dict for {clock time} $found {
    if {[dict exists $limits $clock]} {
      dict lappend arrivals $clock [list [expr {$time - [dict get $sources $clock]}] $name $kind]
    } else {
      dict lappend unlisted $clock $name
    }
  }
}
if {[llength $unreached]} {
  lappend failures "sinks without an arrival: [llength $unreached], among them [lrange [lsort $unreached] 0 4]"
}
dict for {clock names} $unlisted {
  lappend failures "$clock has no limit and reaches [llength $names] sinks"
}

# REPORT
set extremes {}
set lines {}
lappend lines "clock tree of [file tail $::env(DB)] at corner $corner, parasitics $parasitics"
lappend lines "late arrivals of the rising edge, from the clock port"
lappend lines ""
lappend lines [format "%-8s %9s %10s %8s %8s %8s %8s   %s" clock registers "macro pins" "min ps" "mean ps" "max ps" "skew ps" \
  "limits ps (insertion, skew)"]
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  if {![dict exists $arrivals $clock]} {
    lappend failures "$clock has no sinks"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $arrivals $clock]]
  set times [lmap sink $ranked {lindex $sink 0}]
  set registers [llength [lsearch -all -index 2 $ranked register]]
  set macros [llength [lsearch -all -index 2 $ranked macro]]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  lappend lines [format "%-8s %9d %10d %8.1f %8.1f %8.1f %8.1f   %d, %d" $clock $registers $macros \
    $earliest $mean $latest $skew $insertion_limit $skew_limit]
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps, limit %d" $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps, limit %d" $clock $skew $skew_limit]
  }
  dict set extremes $clock [list [lreverse [lrange $ranked end-4 end]] [lrange $ranked 0 4]]
}
foreach clock [dict keys $extremes] {
  lassign [dict get $extremes $clock] late early
  foreach {title list} [list "latest sinks" $late "earliest sinks" $early] {
    lappend lines ""
    lappend lines "$clock $title"
    foreach sink $list {
      lassign $sink time name kind
      lappend lines [format "  %8.1f ps  %-8s %s" $time $kind $name]
    }
  }
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
lappend lines [expr {[llength $failures] ? "clock tree FAILED at $corner" : "clock tree passed at $corner"}]

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
  exit 1
}
