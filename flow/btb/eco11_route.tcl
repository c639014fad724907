# Lubango-BTB release 1.1 ECO, detailed route and repair

source [file join [file dirname [info script]] common.tcl]
read_corners
read_db $build_dir/eco11_place.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $clock_route_layers
read_modes
set block [ord::get_db_block]

# route the changed nets; the router keeps every other wire
detailed_route -output_drc $build_dir/eco11_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $build_dir/eco11_antenna.rpt]
puts "eco11: $antennas antenna violations"
filler_placement $filler_masters
connect_supplies

# failing ends of setup or hold over every scene
proc failing_ends {side} {
  set count 0
  foreach scene {slow fast shift_slow shift_fast} {
    if {[sta::worst_slack -$side -scene $scene] < 0} { incr count [sta::endpoint_violation_count $side] }
  }
  return $count
}

read_extraction $build_dir/eco11_route.spef
slack_summary eco11_route $build_dir/eco11_route.rpt
report_checks -path_delay max -scenes slow -through [get_pins eco11_count_*/Y] -digits 1 > $build_dir/eco11_route_increment.rpt
report_checks -path_delay max -scenes slow -through [get_pins eco11_next_*/Y] -digits 1 > $build_dir/eco11_route_counter.rpt
set setup_failures [failing_ends max]
set hold_failures [failing_ends min]
puts "eco11: $setup_failures setup ends and $hold_failures hold ends fail after the route"

# Repair what still fails on the extracted wires, with the released cells
# locked, then route the repair.
if {$setup_failures + $hold_failures} {
  set released {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend released $inst }
  }
  remove_fillers
  global_route -start_incremental
  if {$setup_failures} { repair_timing -setup -setup_margin 0 -skip_pin_swap }
  if {$hold_failures} { repair_timing -hold -hold_margin 0 }
  foreach inst $released { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $released { $inst setPlacementStatus PLACED }
  connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco11_drc.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $filler_masters
  connect_supplies
  read_extraction $build_dir/eco11_route.spef
}
check_placement -report_file_name $build_dir/eco11_check.rpt

# router markers and wiring faults
if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
  set ::check_stage eco11
  source $::env(ROUTE_CHECK_HOOK)
}

# the ECO's database, under the name of the released flow's last stage
save_stage eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build_dir/eco11_timing.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build_dir/eco11_hold.rpt
slack_summary eco11 $build_dir/eco11_summary.rpt
puts "eco11: [failing_ends max] setup ends and [failing_ends min] hold ends fail at the end"
report_design_area >> $build_dir/eco11_summary.rpt
