lassign [split $::env(SESSION) -] step mode corner
if {$step ni {physical sdc timing liberty index}} {
  error "SESSION is $::env(SESSION), not physical, sdc-MODE, timing-MODE-CORNER, liberty-func-CORNER or index"
}
set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set db_path $::env(DB)
set spef $::env(SPEF)
file mkdir $handoff

# CORNERS
# A view or report of one corner is written with that corner alone loaded.
# The constraints of a mode are written with both sign-off corners loaded, as
# in the routed stages, so that each port's reference register is the one
# nearest the mean clock arrival at SS and at FF.
switch $step {
  timing - liberty {
    if {$corner ni {ss tt ff}} {
      error "corner is $corner, not ss, tt or ff"
    }
    set corners [list $corner]
  }
  default {
    set corners {ss ff}
  }
}
if {$step in {sdc timing} && $mode ni {func shift}} {
  error "mode is $mode, not func or shift"
}
if {$step eq "liberty" && $mode ne "func"} {
  error "timing views are written from the func constraints, not $mode"
}

# INDEX
# Runs last, without a database: checks that every view is there, compares
# the three timing views and writes the folder's README.
if {$step eq "index"} {
  set failures {}
  set views [list $design.gds $design.v $design.spef $design.lef pin_order.txt ${design}_func.sdc ${design}_shift.sdc \
    ir/VDD.txt ir/VSS.txt ir/checks.txt]
  foreach corner {ss tt ff} {
    lappend views ${design}_$corner.lib ${design}_$corner.spef
  }
  foreach mode {func shift} {
    foreach corner {ss tt ff} {
      lappend views timing/${mode}_$corner.txt
    }
  }
  foreach view $views {
    if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
      lappend failures "$view is missing or empty"
    }
  }

  # The flow's own fanout limit is no part of a mode's constraints.
  foreach mode {func shift} {
    set path $handoff/${design}_$mode.sdc
    if {[file exists $path]} {
      set file [open $path]
      set text [read $file]
      close $file
      if {[regexp -line {^set_max_fanout} $text]} {
        lappend failures "${design}_$mode.sdc holds set_max_fanout"
      }
    }
  }

  # The block never reads address bits 1:0 (word registers), scan_en is held
  # at 0 in functional mode, the resets have no hold check, and bit 0 of each
  # response is constant. The supply pins appear as plain inputs in the view.
  set untimed {s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1] scan_en VDD VSS}
  set setup_only {rst_n axi_rst_n}
  set constant {s_axi_bresp[0] s_axi_rresp[0]}
  set outputs {}
  foreach corner {ss tt ff} {
    set path $handoff/${design}_$corner.lib
    if {![file exists $path]} continue

    # Each pin's direction, clock flag, timing types and the first value of
    # its rising-edge clock-to-output table.
    set pins {}
    set pin ""
    set arc ""
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        dict set pins $pin {direction "" clock 0 types {} clock_to_output ""}
        set arc ""
      } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
      } elseif {$pin eq ""} {
        continue
      } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        dict set pins $pin direction $direction
      } elseif {[regexp {^\s*clock : true;} $line]} {
        dict set pins $pin clock 1
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> arc]} {
        dict set pins $pin types [concat [dict get $pins $pin types] $arc]
      } elseif {$arc eq "rising_edge" && [dict get $pins $pin clock_to_output] eq ""
                && [regexp {^\s*values\("([0-9.eE+-]+)} $line -> value]} {
        dict set pins $pin clock_to_output $value
      }
    }
    close $file

    set clocks [lsort [dict keys [dict filter $pins script {pin data} {dict get $data clock}]]]
    if {$clocks ne {axi_clk clk}} {
      lappend failures "$corner view: clock pins are {$clocks}, not {axi_clk clk}"
    }
    set checked 0
    dict for {pin data} $pins {
      set types [dict get $data types]
      switch [dict get $data direction] {
        input {
          if {[dict get $data clock] || $pin in $untimed} continue
          set wanted [expr {$pin in $setup_only ? {setup_rising} : {setup_rising hold_rising}}]
          foreach type $wanted {
            if {$type ni $types} {
              lappend failures "$corner view: input $pin has no $type arc"
            }
          }
          incr checked
        }
        output {
          if {$pin in $constant} continue
          if {[dict get $data clock_to_output] eq ""} {
            lappend failures "$corner view: output $pin has no clock-to-output arc"
            continue
          }
          dict set outputs $pin $corner [dict get $data clock_to_output]
        }
      }
    }
    puts "$corner view: clock pins $clocks, setup and hold arcs checked on $checked inputs"
  }

  # Each corner was written in a session of its own, so the fast view must
  # be faster than the slow one at every output.
  set slower 0
  dict for {pin values} $outputs {
    if {[dict size $values] != 3} continue
    set ss [dict get $values ss]
    set tt [dict get $values tt]
    set ff [dict get $values ff]
    if {!($ff < $tt && $tt < $ss)} {
      lappend failures "clock-to-output of $pin is not ordered FF < TT < SS: $ff, $tt, $ss ps"
      incr slower
    }
  }
  foreach pin {deq_valid enq_ready s_axi_rvalid} {
    if {[dict exists $outputs $pin ff]} {
      puts [format "clock-to-output of %s at the smallest load: SS %s ps, TT %s ps, FF %s ps" $pin \
        [dict get $outputs $pin ss] [dict get $outputs $pin tt] [dict get $outputs $pin ff]]
    }
  }
  puts "outputs compared at three corners: [dict size $outputs], out of order: $slower"

  # README
  set conditions {}
  foreach corner {ss tt ff} {
    set path $handoff/${design}_$corner.lib
    set voltage ?
    set temperature ?
    if {[file exists $path]} {
      set file [open $path]
      set text [read $file 4000]
      close $file
      regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
      regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
    }
    dict set conditions $corner "[string toupper $corner], $voltage V, [expr {$temperature eq "?" ? "?" : round($temperature)}] C"
  }
  set table [list \
    file content \
    $design.gds layout \
    $design.v "final netlist, without taps, fill and decaps" \
    $design.spef "extracted parasitics of the final routing" \
    ${design}_CORNER.spef "links to $design.spef for SS, TT and FF" \
    ${design}_func.sdc "functional constraints as read on the final database" \
    ${design}_shift.sdc "scan shift constraints as read on the final database" \
    $design.lef abstract]
  foreach corner {ss tt ff} {
    lappend table ${design}_$corner.lib "timing view at [dict get $conditions $corner]"
  }
  lappend table timing/MODE_CORNER.txt "setup and hold reports of each mode at SS, TT and FF" \
    ir/NET.txt "static IR drop of each supply net at SS, from the sign-off run" \
    ir/checks.txt "sign-off's power and IR-drop verdicts" \
    pin_order.txt "signal pins by edge, in order along each edge"
  set hash [lindex [exec sha256sum $db_path] 0]
  set readme [open $handoff/README.txt w]
  puts $readme "Hand-off views of $design, written from $db_path (sha256 $hash).\n"
  foreach {name content} $table {
    puts $readme [format "%-28s %s" $name $content]
  }
  puts $readme "
The platform's extraction rules hold one process corner, so the flow extracts
one SPEF, and that file serves SS, TT and FF alike. The three corner files
are links to it. The drivers that the timing reports count as unannotated
have no load: clock-tree dummy loads, unused cell and memory outputs, and the
unread address bits 1:0 of the register port.

The constraints have propagated clocks. Port delays count from a reference
register near the mean clock arrival, chosen with SS and FF loaded. Times are
in ps and capacitances in fF.

Signal pins are on M4 and M5, and the supply pins VDD and VSS on M8 and M9.
The abstract blocks every layer over the whole block outside the pins. It
allows the mirrored orientations (SYMMETRY X Y) and no 90-degree turn.

Each timing view was written in a session with only its own corner's Liberty
loaded, from the functional constraints without a driving cell on clk and
axi_clk, so the clock arcs start at an ideal edge on the pin. The three SRAM
macros have a typical view only, which every corner uses under the 10% derate
of the constraints. Paths between clk and axi_clk registers are inside the
block and do not appear in the views. VDD and VSS appear in the views as
plain input pins without arcs.

OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
the shift reports leave the registers behind the gates untimed. Each report
gives their count on its second line. Sign-off times every register in both
modes. Sign-off judges setup at SS and hold at FF. The TT reports are given
for reference.

The static IR-drop reports in ir/ are those of the sign-off run that read this
database (its report names the same sha256), at 0.63 V with the workload's
power and the macro powers of the specification."
  close $readme

  puts ""
  foreach path [lsort [glob -type f $handoff/* $handoff/timing/* $handoff/ir/*]] {
    puts [format "%12d  %s" [file size $path] [string range $path [string length $handoff/] end]]
  }
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures]} {
    error "hand-off views incomplete: [llength $failures] failures"
  }
  puts "hand-off views complete"
  exit
}

source flow/setup.tcl
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PHYSICAL VIEWS
if {$step eq "physical"} {
  foreach {source view} [list $::env(GDS) $design.gds $::env(NETLIST) $design.v $spef $design.spef] {
    exec cp -L $source $handoff/$view
    puts "copied $source to $handoff/$view"
  }

  # The extraction rules of the kit hold a single process corner, so the
  # flow's one SPEF stands for every corner. Each corner's name is a link to
  # it. Rules with more corners would need one extraction each.
  set rules [open $platform/rcx_patterns.rules]
  set models [regexp -all -line {^DensityModel } [read $rules]]
  close $rules
  if {$models != 1} {
    error "$platform/rcx_patterns.rules holds $models process corners: extract one SPEF for each"
  }
  foreach corner {ss tt ff} {
    file delete $handoff/${design}_$corner.spef
    file link -symbolic $handoff/${design}_$corner.spef $design.spef
  }
  puts "linked ${design}_ss.spef, ${design}_tt.spef and ${design}_ff.spef to $design.spef"

  # ABSTRACT
  # Every layer is blocked over the whole block, so the top routes neither
  # signals nor supplies across it and meets the block only at its pins.
  # The block may be mirrored about either axis but never turned by 90
  # degrees, which would turn its gates and its pin and supply layers.
  set lef $handoff/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  if {[regsub -line {^(  SIZE [^;]+;)$} $text "\\1\n  SYMMETRY X Y ;" text] != 1} {
    error "$lef: no single SIZE line to put the symmetry after"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "wrote $lef"

  # Layers of each pin in the abstract against the database.
  set lef_layers {}
  set pin ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set lef_layers $pin {}
    } elseif {[regexp {^  (END|OBS)} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      dict set lef_layers $pin [lsort -unique [concat [dict get $lef_layers $pin] $layer]]
    }
  }
  close $file
  set failures {}
  set counts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set wanted [expr {$supply ? {M8 M9} : {M4 M5}}]
    if {![dict exists $lef_layers $name]} {
      lappend failures "$name is not in the abstract"
    } elseif {[dict get $lef_layers $name] ne $layers} {
      lappend failures "$name is on {[dict get $lef_layers $name]} in the abstract, on {$layers} in the database"
    }
    if {($supply && $layers ne $wanted) || (!$supply && ([llength $layers] != 1 || $layers ni $wanted))} {
      lappend failures "$name is on {$layers}, expected [expr {$supply ? {M8 and M9} : {M4 or M5}}]"
    }
    foreach layer $layers {
      dict incr counts "[expr {$supply ? "supply" : "signal"}] pins on $layer"
    }
  }
  if {[dict size $lef_layers] != [llength [$block getBTerms]]} {
    lappend failures "the abstract has [dict size $lef_layers] pins, the database [llength [$block getBTerms]]"
  }
  puts "abstract: [join [lmap {key count} $counts {string cat $count " " $key}] {, }]"

  # PIN ORDER
  # Each signal pin is on the edge that its shape touches. Pins are counted
  # from the west along the north and south edges and from the south along
  # the east and west edges.
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set distances [list \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {[dict get $distances $edge] != 0} {
      lappend failures "[$bterm getName] touches no edge of the die"
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend rows $edge [list [$bterm getName] $along [[$box getTechLayer] getName] $x $y]
  }
  set pin_order $handoff/pin_order.txt
  set file [open $pin_order w]
  puts $file [format "%-20s %-6s %5s %-5s %10s %10s" pin edge order layer "x um" "y um"]
  foreach edge {north east south west} {
    if {![dict exists $rows $edge]} continue
    set order 0
    foreach row [lsort -real -index 1 [dict get $rows $edge]] {
      lassign $row name along layer x y
      puts $file [format "%-20s %-6s %5d %-5s %10.3f %10.3f" $name $edge [incr order] $layer $x $y]
    }
    puts "pin order: $edge edge, $order pins"
  }
  close $file
  puts "wrote $pin_order"

  # IR DROP
  # Taken from the sign-off run only when that run read this very database.
  # Without it the hand-off is incomplete.
  set ir $::env(IR)
  set summary [file join [file dirname $ir] report.json]
  file delete -force $handoff/ir
  if {![file exists $summary] || ![llength [glob -nocomplain $ir/*.log]]} {
    lappend failures "no sign-off IR-drop result in $ir (signoff run writes it)"
  } else {
    package require json
    set file [open $summary]
    set report [json::json2dict [read $file]]
    close $file
    set hash [lindex [exec sha256sum $db_path] 0]
    if {$hash ni [dict values [dict get $report inputs]]} {
      lappend failures "$summary is of another database than $db_path"
    } elseif {![dict exists $report checks ir items] || ![dict exists $report checks power items]} {
      lappend failures "$summary has no power or IR-drop check"
    } else {
      file mkdir $handoff/ir
      foreach log [glob $ir/*.log] {
        file copy $log $handoff/ir/[file rootname [file tail $log]].txt
      }
      set file [open $handoff/ir/checks.txt w]
      foreach item [concat [dict get $report checks power items] [dict get $report checks ir items]] {
        puts $file "[dict get $item name]: [dict get $item status], [dict get $item text]"
      }
      foreach note [dict get $report checks ir notes] {
        puts $file $note
      }
      close $file
      puts "IR drop: copied from $ir\n[exec cat $handoff/ir/checks.txt]"
    }
  }

  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures]} {
    error "physical views incomplete: [llength $failures] failures"
  }
  exit
}

# PARASITICS AND CONSTRAINTS
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# The timing views must not count the clock ports' driving cell into their
# arcs, so they are written from a copy of the functional constraints, made
# here, in which the driving cell is set on every input but the clocks.
# The constraints are read with plain read_sdc, so that the flow's own fanout
# limit, which read_constraints adds, stays out of the views and reports.
if {$step eq "liberty"} {
  set file [open constraints/func.sdc]
  set text [read $file]
  close $file
  set matches [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
  if {$matches != 1} {
    error "constraints/func.sdc: no single set_driving_cell on \[all_inputs\] to take the clocks out of"
  }
  set constraints $::env(BUILD_DIR)/func_views.sdc
  set file [open $constraints w]
  puts -nonewline $file $text
  close $file
} else {
  set constraints constraints/$mode.sdc
}
read_sdc $constraints
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# CONSTRAINTS OF A MODE
# write_sdc gives no units, so the command units are stated on the first line.
if {$step eq "sdc"} {
  set path $handoff/${design}_$mode.sdc
  write_sdc -no_timestamp $path
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file "set_units -time ps -capacitance fF"
  puts -nonewline $file $text
  close $file
  puts "wrote $path, [llength [split $text \n]] lines, [regexp -all -- {-reference_pin} $text] port delays from a reference register"
}

# TIMING REPORTS
if {$step eq "timing"} {
  file mkdir $handoff/timing
  set report $handoff/timing/${mode}_$corner.txt

  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # so in shift mode the registers behind the gates are left untimed here
  # (sign-off times them). The count heads the report.
  sta::find_timing -full_update
  set registers [sta::all_registers -clock_pins]
  set unclocked 0
  foreach pin $registers {
    set clocked 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      if {[string match "*(clock prop)*" [[$paths next] tag]]} {
        set clocked 1
      }
    }
    $paths finish
    if {!$clocked} {
      incr unclocked
    }
  }

  set file [open $report w]
  puts $file "$design, mode $mode, corner $corner, parasitics [file tail $spef], times in ps"
  puts $file "register clock pins without a clock edge, not timed here: $unclocked of [llength $registers]"
  close $file
  puts "register clock pins without a clock edge: $unclocked of [llength $registers]"
  report_parasitic_annotation >> $report
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
  puts "wrote $report"
  report_worst_slack -max
  report_worst_slack -min
}

# TIMING VIEW
if {$step eq "liberty"} {
  set path $handoff/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $path
  puts "wrote $path from $constraints with the $corner Liberty alone"
}
