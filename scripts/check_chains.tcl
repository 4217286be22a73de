# Scan chains of the stitched database. Each scan input is traced through
# buffers and inverters, from flop to flop, to its scan output. There are
# seven chains on clk and one on axi_clk, every flop is on exactly one, and
# none ends on a synchronizer's first stage.
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "PASS: $message"
}

set stitched [odb::dbDatabase_create]
odb::read_db $stitched $::env(STITCH_DB)
set block [[$stitched getChip] getBlock]
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
}
proc next_stage {net {depth 0}} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "A2"} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend found [$iterm getInst]
        }
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
proc reaches_port {net port {depth 0}} {
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} {
    return 1
  }
  if {$depth > 8} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
        [reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
set chained {}
set chain_failures 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set clocks {}
  while 1 {
    set stages [next_stage $net]
    if {![llength $stages] && [reaches_port $net "scan_out\[$index\]"]} break
    if {[llength $stages] != 1} {
      fail "chain $index: [llength $stages] scan loads behind net [$net getName] after [llength $flops] flops"
      incr chain_failures
      set flops {}
      break
    }
    set flop [lindex $stages 0]
    if {[dict exists $chained [$flop getName]]} {
      fail "chain $index: [$flop getName] is already on chain [dict get $chained [$flop getName]]"
      incr chain_failures
      break
    }
    dict set chained [$flop getName] $index
    lappend flops $flop
    dict set clocks [clock_root [[$flop findITerm CLK] getNet]] 1
    set net [[$flop findITerm QN] getNet]
  }
  if {![llength $flops]} continue
  set expected [expr {$index == 7 ? "axi_clk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    fail "chain $index: clocks [dict keys $clocks], expected $expected only"
    incr chain_failures
  }
  if {[regexp {u_(core|axi)_reset\.(u_port_first|srst_first)} [[lindex $flops end] getName]]} {
    fail "chain $index ends on the synchronizer first stage [[lindex $flops end] getName]"
    incr chain_failures
  }
  puts [format "chain %d  %-7s %5d flops" $index $expected [llength $flops]]
}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  incr flops
  if {![dict exists $chained [$inst getName]]} {
    fail "flop [$inst getName] is on no chain"
    incr chain_failures
  }
}
if {!$chain_failures} {
  pass "8 chains hold all $flops flops"
}

if {$failures} {
  puts "FAILED: $failures checks"
  exit 1
}
puts "chain checks passed"
