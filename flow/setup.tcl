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
