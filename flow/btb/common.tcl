# Lubango-BTB stage procedures

source [file join [file dirname [info script]] config.tcl]
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

# read both corners' libraries
proc read_corners {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [corner_libs $corner] { read_liberty -corner $corner $file }
  }
}

# load the previous stage and its constraints
proc load_stage {previous} {
  read_corners
  read_db $::build_dir/$previous.odb
  read_timing_setup
  set_routing_layers -signal $::signal_layers
}

proc read_timing_setup {} {
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use
}

# save a stage's database and DEF
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "stage $stage: saved $::build_dir/$stage.odb and .def"
}

# size of a placed instance in microns
proc inst_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# instance name without the escapes of a flattened hierarchy
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# every cell's supply pins on VDD and VSS, also those of cells added since
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# both modes behind a built tree: func at the corners, shift beside it
proc read_modes {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner $::corners { define_scene shift_$corner -mode shift -liberty [corner_libs $corner] }
  read_sdc -mode shift $::shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# Load a stage saved behind the tree. The wires are estimated before the
# constraints are read, because the port budgets take their reference
# register from the clock arrivals at that moment.
proc load_built_stage {previous} {
  read_corners
  read_db $::build_dir/$previous.odb
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers
  estimate_parasitics -placement
  read_modes
}

# worst slack and total negative slack of each scene, in ps
proc slack_summary {stage file} {
  set summary [open $file w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {side label} {max setup min hold} {
      set line [format "%-6s %-11s WNS %8.1f TNS %10.1f" $label $scene \
        [sta::worst_slack -$side -scene $scene] [sta::total_negative_slack -$side -scene $scene]]
      puts "$stage: $line"
      puts $summary $line
    }
  }
  close $summary
}

# Extract the routed wires and hand them to the timer through a SPEF, so
# that every scene times them rather than the estimates.
proc read_extraction {file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file
  read_spef $file
}

# Walk the scan enable's buffer tree from its port, and set or unset
# dont_touch on its nets and buffers. Returns the number of buffers.
proc scan_enable_tree {action} {
  set count 0
  set nets [list [get_nets -of_objects [get_ports scan_en]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$action eq "dont_touch"} { set_dont_touch $net } else { unset_dont_touch $net }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} continue
      if {$action eq "dont_touch"} { set_dont_touch $cell } else { unset_dont_touch $cell }
      incr count
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $count
}

# Both modes hold scan_en constant, so the timer reports no slew on its
# tree. Lift the case analysis to time the tree, and set it back after.
proc lift_scan_enable_case {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
}
proc restore_scan_enable_case {} {
  set_mode func
  set_case_analysis 0 [get_ports scan_en]
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
}
