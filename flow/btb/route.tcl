# Lubango-BTB routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pool.tcl]
load_built_stage cts
set block [ord::get_db_block]

# global route, with the congestion map kept
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# repair on the global routes, then route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt

# global route figures
estimate_parasitics -global_routing
slack_summary groute $build_dir/groute_summary.rpt
report_design_area >> $build_dir/groute_summary.rpt
save_stage groute

# detailed route, then antennas, fillers and supplies
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "route: $antennas antenna violations"

# repair antennas with diodes and route the changed nets again
if {$antennas > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
  puts "route: $antennas antenna violations after repair"
}
filler_placement $filler_masters
connect_supplies
check_placement -report_file_name $build_dir/route_check.rpt

# router hook: wiring checks of the router's own
if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
  source $::env(ROUTE_CHECK_HOOK)
}
write_pool_dump route $build_dir/pool_route.tsv
save_stage route

# timing on extracted wires
read_extraction $build_dir/route.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout net} \
  -digits 1 > $build_dir/route_timing.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build_dir/route_hold.rpt
report_clock_latency -digits 1 > $build_dir/route_latency.rpt
slack_summary route $build_dir/route_summary.rpt
report_design_area >> $build_dir/route_summary.rpt
