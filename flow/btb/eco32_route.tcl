# Lubango-BTB release 3.2 route of the changed nets

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco32_config.tcl]
read_corners
read_db $build_dir/eco32_edit.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $clock_route_layers
estimate_parasitics -placement
read_modes
set block [ord::get_db_block]

# route the changed nets; the router keeps every other wire
detailed_route -output_drc $build_dir/eco32_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
set antennas [check_antennas -report_file $build_dir/eco32_antenna.rpt]
puts "eco32: $antennas antenna violations"
connect_supplies

# router markers and wiring faults
if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
  set ::check_stage eco32
  source $::env(ROUTE_CHECK_HOOK)
}

# Save the database
# The views, GDS and checks read a build's last stage as downsize.odb, so
# the ECO's database takes that name in its own folder.
write_db $build_dir/downsize.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "eco32: saved $build_dir/downsize.odb, final.def and final.v"

# Time the result on its extraction
read_extraction $build_dir/eco32.spef
set valid_loads [get_pins -of_objects [get_nets eco32_request] -filter "direction == input"]
report_checks -path_delay max -scenes slow -through [get_nets eco32_request] -group_path_count 3 -digits 1 \
  -fields {capacitance fanout net} > $build_dir/eco32_request.rpt
report_checks -path_delay max -scenes slow -through [get_nets eco32_link] -digits 1 \
  -fields {capacitance fanout net} > $build_dir/eco32_link.rpt
report_checks -path_delay min -scenes {fast shift_fast} -through [get_nets eco32_readback] -digits 1 > $build_dir/eco32_rdata_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build_dir/eco32_timing.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build_dir/eco32_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco32_limits.rpt
slack_summary eco32 $build_dir/eco32_summary.rpt
report_design_area >> $build_dir/eco32_summary.rpt
