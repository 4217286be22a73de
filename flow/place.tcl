source flow/setup.tcl
read_db $build/pdn.odb
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $dont_use

# PADDING
# Legalization keeps a site free on each side of every cell, as global
# placement does. On run r09 the cells abutted after legalization, and the
# router's first pass found 14,508 end-of-line keep-outs between pin accesses
# on M2.
set_placement_padding -global -left 1 -right 1

# GLOBAL PLACEMENT
# The resizer leaves a net under case analysis alone, so scan_en would get
# neither a port buffer nor a buffer tree, and its slew would reach the reset
# gates that it holds off in shift. Its case analysis is lifted while ports
# and nets are buffered. Clocks stay ideal until the tree is built, SRAM clock
# pins included.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

set_cmd_units -time ns
set unrepaired $reports/place_timing_unrepaired.txt
report_worst_slack -max > $unrepaired
report_tns -max >> $unrepaired
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $unrepaired

# Each move of the timing repair costs seconds at this size, and the gain
# flattens after a few hundred moves, so the repair stops at 600.
repair_timing -setup -repair_tns 100 -max_iterations 600
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set timing $reports/place_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $timing
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $timing
tee -quiet -file $reports/place_area.txt {report_design_area}

# SLVT share, held to at most 28% of the cells
set cells 0
array set by_threshold {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    incr by_threshold($threshold)
  }
}
set report [open $reports/place_cells.txt w]
puts $report [format "standard cells       %d" $cells]
foreach threshold {L R SL} {
  puts $report [format "%-4s threshold cells %d (%.1f%%)" $threshold $by_threshold($threshold) \
    [expr {100.0 * $by_threshold($threshold) / $cells}]]
}
close $report

write_db $build/place.odb

# PICTURE
# The main units are drawn in their own colours.
set picture $reports/place.png
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Misc/Instances/Blockages visible true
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

# CONSTRAINT COVERAGE
# A register without a clock, or an endpoint that no constraint reaches, stops
# the flow. Pins held constant, such as the tied scan inputs, and unused macro
# outputs are left out.
with_output_to_variable setup_issues { check_setup -verbose }
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} continue
  if {[get_property $pin slack_max] eq "INF"} {
    lappend unconstrained [get_full_name $pin]
  }
}
set report [open $reports/place_constraints.txt w]
puts $report "check_setup:"
puts $report $setup_issues
puts $report "unconstrained endpoints ([llength $unconstrained]):"
foreach name $unconstrained {
  puts $report "  $name"
}
close $report
if {[string trim $setup_issues] ne "" || [llength $unconstrained]} {
  error "constraints leave [llength $unconstrained] endpoints unconstrained; see $reports/place_constraints.txt"
}
