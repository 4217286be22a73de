source flow/setup.tcl
read_db $build/stitch.odb
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -global -left 1 -right 1
set_wire_rc -clock -layer M5

# The port budgets count from the mean clock arrival, so the constraints are
# read again, as in the clock tree stage.
read_constraints_after_tree constraints/func.sdc
set_cmd_units -time ns

# GLOBAL ROUTE
# Without -allow_congestion, an overflow that the router cannot resolve stops
# the stage, and the report shows where.
# On run r09 the router's first pass left 38,860 violations, 14,508 of them
# end-of-line keep-outs on M2, and took 2 h 28 min over five passes, while
# M5 and M7 carried 7% of the wire. M2 and M3 keep more of their tracks in
# hand and the layers above less, which on r09's stitched database moved a
# third of M2's global-route demand upward without overflow.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

set timing $reports/route_timing_global.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing

# REPAIR
# As in placement, scan_en is released while nets are buffered. It is also
# released for the hold repair, so that the shift paths through SI and SE get
# their hold buffers too, and the hold delay cells are allowed for that repair
# only. Setup is repaired in the functional mode. Extracted wires gave up to
# 16% more slew and 20 ps less setup slack than the global route's estimate,
# so both repairs keep that much in hand. Input ports get their lowered hold
# budgets for the hold repair (flow/setup.tcl).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0.020 -repair_tns 100 -max_iterations 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
lower_port_hold_budgets 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*x*_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]
read_constraints_after_tree constraints/func.sdc
estimate_parasitics -global_routing
set_cmd_units -time ns
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_worst_slack -max >> $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing

# ANTENNAS
# The kit's technology LEF states no antenna rule and its library has no
# diode, so the check is expected to find nothing. It runs all the same, and
# anything that it finds goes to the repair.
set antenna_nets [check_antennas -report_file $reports/route_antennas_global.txt]
if {$antenna_nets} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# DETAILED ROUTE
# The router keeps to the layers set above. M1 carries the cell pins and the
# followpins, and the technology LEF allows it only for landing on pins, so
# signals start on M2.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

set markers [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
set report [open $reports/route_checks.txt w]
puts $report "router violations    $violations"
puts $report "antenna nets         $antenna_nets"
puts $report "routed               [expr {[design_is_routed] ? "yes" : "no"}]"
close $report
puts [exec cat $reports/route_checks.txt]

# The database is written before extraction, which drops the router's patches.
write_db $build/route.odb
if {$violations || $antenna_nets || ![design_is_routed]} {
  error "routing is not clean; see $reports/route_checks.txt and $reports/route_drc.rpt"
}

# EXTRACTION
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}

# REPORTS
set timing $reports/route_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_checks -path_delay max -corner ss -group_path_count 20 -format end >> $timing
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $timing
report_checks -path_delay max -corner ss -fields {fanout cap slew} -digits 3 >> $timing
report_checks -path_delay min -corner ff -fields {fanout cap slew} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
tee -quiet -file $reports/route_area.txt {report_design_area}
