source flow/setup.tcl
read_db $build/eco.odb

set block [ord::get_db_block]

# FILL
# The platform's filler and decap cells, in the order of the thresholds that
# synthesis was given.
set fill_cells {}
foreach threshold $thresholds {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement $fill_cells
check_placement -verbose

# GRID
# Fill and every cell added since the power grid get their supply pins here.
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $reports/final_grid_$net_name.txt
}

# VIEWS
# The netlist leaves out the cells without logic: taps, fill and decaps.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# REPORT
set cells 0
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr fill
  } else {
    incr cells
  }
}
set report [open $reports/final_cells.txt w]
puts $report [format "cells and macros     %d" $cells]
puts $report [format "taps, fill, decaps   %d" $fill]
close $report
puts [exec cat $reports/final_cells.txt]

# PICTURE
# The main units in their own colours over the signal routing, without the
# supply mesh and the fill.
set picture $reports/final.png
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Nets/* visible true
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  set colour 0
  foreach units {u_selector u_selector.u_finish_list u_selector.u_start_list u_lookahead u_queue_manager
                 {u_flow_state u_tag_unit} {u_enq_stage u_deq_stage} {u_axi_slave u_config}} {
    foreach unit \$units {
      select -type Inst -name \$unit.* -highlight \$colour
    }
    incr colour
  }
  gui::clear_selections
  gui::fit
  save_image -resolution 0.5 $picture
" false
if {![file exists $picture]} {
  error "no layout picture"
}
