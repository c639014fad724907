# Lubango-BTB repair of the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pool.tcl]
load_built_stage route
set block [ord::get_db_block]

# Time on an extraction of the router's wires. The round reads only what
# this build made, so that a clean checkout repeats it.
proc read_parasitics {} {
  read_extraction $::build_dir/eco_route.spef
  puts "eco: timing on extracted parasitics"
}

# failing ends of setup or hold over every scene, below a margin
proc failing_ends {side {margin 0}} {
  set count 0
  foreach scene {slow fast shift_slow shift_fast} {
    if {[sta::worst_slack -$side -scene $scene] < $margin} {
      incr count [expr {max(1, [sta::endpoint_violation_count $side])}]
    }
  }
  return $count
}
proc limit_failures {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# slew and load failures on the scan enable's tree, which only the lifted
# case analysis shows
proc scan_enable_failures {} {
  set constant [limit_failures]
  lift_scan_enable_case
  set lifted [limit_failures]
  restore_scan_enable_case
  expr {$lifted - $constant}
}

read_parasitics
slack_summary eco_before $build_dir/eco_before.rpt
set setup_failures [failing_ends max]
set hold_failures [failing_ends min $eco_hold_margin]
set limits [limit_failures]
set scan_limits [scan_enable_failures]
puts "eco: $setup_failures setup ends, $hold_failures hold ends under [format %.0f $eco_hold_margin] ps, $limits slew or load limits and $scan_limits on the scan enable's tree fail"

if {$setup_failures + $hold_failures + $limits + $scan_limits} {
  # Repair only what fails, with the fillers out of the way. Setup repair
  # goes through the hook where the router can keep to the failing paths.
  remove_fillers
  global_route -start_incremental
  if {$limits} { repair_design }
  if {$scan_limits} {
    scan_enable_tree unset
    lift_scan_enable_case
    repair_design
    restore_scan_enable_case
    puts "eco: [scan_enable_tree dont_touch] buffers of the scan enable's tree after its repair"
  }
  if {$setup_failures} {
    if {[info exists ::env(ECO_SETUP_HOOK)] && $::env(ECO_SETUP_HOOK) ne ""} {
      source $::env(ECO_SETUP_HOOK)
    } else {
      repair_timing -setup -setup_margin 0 -skip_pin_swap
    }
  }
  if {$hold_failures} { repair_timing -hold -hold_margin $eco_hold_margin }
  detailed_placement
  connect_supplies
  global_route -end_incremental

  # route what changed, then fill again
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # Route the nets of any marker again from scratch. A knot that the
  # repair's new cells leave can outlast the router's own rounds.
  for {set pass 1} {$pass <= $eco_reroute_passes} {incr pass} {
    set channel [open $build_dir/eco_drc.rpt]
    set text [read $channel]
    close $channel
    set names [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]
    set nets {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    if {![llength $nets]} break
    puts "eco: pass $pass routes [llength $nets] nets of the markers again"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }

  # Route the nets of any wiring fault again from scratch, before the fill.
  # A loop that the router leaves on a repaired net is no marker, so the
  # passes above miss it.
  if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
    set ::check_stage eco
    for {set pass 1} {$pass <= $eco_reroute_passes} {incr pass} {
      source $::env(ROUTE_CHECK_HOOK)
      if {![llength $::wiring_fault_nets]} break
      puts "eco: pass $pass routes [llength $::wiring_fault_nets] nets of wiring faults again"
      global_route -start_incremental
      foreach name $::wiring_fault_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      global_route -end_incremental
      detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    }
  }
  filler_placement $filler_masters
  connect_supplies
  check_placement -report_file_name $build_dir/eco_check.rpt
  read_extraction $build_dir/eco.spef
} else {
  puts "eco: nothing to repair"
}

# count router markers and wiring faults of the result, repaired or not
if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
  set ::check_stage eco
  source $::env(ROUTE_CHECK_HOOK)
}
write_pool_dump eco $build_dir/pool_eco.tsv
save_stage eco

# figures after the round
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build_dir/eco_timing.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_limits.rpt
slack_summary eco $build_dir/eco_summary.rpt
puts "eco: [failing_ends max] setup ends, [failing_ends min] hold ends, [limit_failures] limits and [scan_enable_failures] on the scan enable's tree fail after the round"
report_design_area >> $build_dir/eco_summary.rpt
