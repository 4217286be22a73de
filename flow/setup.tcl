set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set reports $build/reports
set thresholds {L R SL}
set memories {fakeram7_256x32 fakeregfile_64x64 fakeram7_64x21}
set_thread_count $::env(THREADS)
# The kit's FF SIMPLE view of RVT has other arcs on some XOR cells than the
# SS view, and each SRAM view serves both corners. Both are told once a cell.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# LEF
# A database carries its own technology and masters.
if {[info exists read_lef_views] && $read_lef_views} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
}

# LIBERTY
# Setup is judged at SS and hold at FF. The SRAMs have one typical view, which
# serves both corners under the derate in the constraints. A script that
# measures one corner sets corners to it before sourcing this file.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach threshold $thresholds {
    set vt ${threshold}VT
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}

# CELLS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# CONSTRAINTS
# A query in the constraints that matches nothing stops the flow, as does a
# unit that differs from the libraries.
proc read_constraints {path} {
  rename ::sta::sta_warn ::sta::sta_warn_flow
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "*does not match*" $message]} {
      error "STA-$id $message"
    }
    ::sta::sta_warn_flow $id $message
  }
  set failed [catch {read_sdc $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_flow ::sta::sta_warn
  if {$failed} {
    error "$path: $message"
  }
  # FANOUT
  # The flow's own fanout limit, not the specification's: on run r09 a
  # finish list select net of 38 loads behind one BUFx10 passed the slew
  # limit at SS by 0.1 ps and missed it at FF by 4 ps. Each repair_design
  # splits such nets.
  set_max_fanout 24 [current_design]
}

# After the clock tree the constraints are read again with propagated clocks
# and the placement's wire estimate, so that the port budgets count from the
# mean clock arrival of the built tree.
proc read_constraints_after_tree {path} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $path
  set_propagated_clock [all_clocks]
}

# PORT HOLD MARGIN
# A path from an input port to its first register has almost no logic, so its
# hold slack follows the arrival of the register's clock against the
# reference register's. On run r09 the route stage left scan_in[0]'s path at
# its 10 ps hold margin and sign-off read -0.3 ps at FF in both modes, a
# shift of 10.3 ps between the global route's estimate and extraction. For
# the hold repair only, the inputs' minimum delays are lowered by twice that,
# 20 ps, on top of the repair's own margin; the constraints are read again
# afterwards. The margin is in ps, and the command units are left in ps.
# The inputs of the register port and chain 7 count from
# axi_clk, the rest from clk, as in the constraints.
proc lower_port_hold_budgets {margin} {
  set_cmd_units -time ps
  set axi_inputs [get_ports {s_axi_* axi_rst_n scan_in[7]}]
  set core_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk} || [string match s_axi_* $name] || $name in {axi_rst_n scan_in[7]}} continue
    lappend core_inputs $port
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $core_inputs
  set_input_delay {*}[at_mean_arrival axi_clk] -min [expr {-$margin}] $axi_inputs
}
