# Lubango-BTB placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pool.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage spares
set block [ord::get_db_block]

# first placement, then the chains by location
global_placement -density $place_density
stitch_scan_chains $block $scan_core_chain_count $scan_register_chain

# timing-driven placement with the chains in
global_placement -timing_driven -density $place_density

# buffer every port, so that no port meets logic directly
buffer_ports

# repair, by the router's own command where the tools give one
estimate_parasitics -placement
if {[info exists ::env(PLACE_REPAIR_HOOK)] && $::env(PLACE_REPAIR_HOOK) ne ""} {
  source $::env(PLACE_REPAIR_HOOK)
} else {
  repair_design
}
detailed_placement

# Keep the scan enable's buffer tree as the design repair built it. Under
# case analysis the timer sees no slew on it, so a later repair that sizes
# or rebuffers its cells would leave slews that only sign-off reports.
puts "place: [scan_enable_tree dont_touch] buffers of the scan enable's tree kept from repair"

# repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
connect_supplies
check_placement -report_file_name $build_dir/place_check.rpt

# timing at the slow corner for setup and the fast one for hold
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout net} \
  -digits 1 > $build_dir/place_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build_dir/place_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 > $build_dir/place_ends.rpt

# summary figures
set summary [open $build_dir/place_summary.rpt w]
foreach {label value} [list \
  "setup WNS at slow, ps" [format %.1f [sta::worst_slack -max -scene slow]] \
  "setup TNS at slow, ps" [format %.1f [sta::total_negative_slack -max -scene slow]] \
  "hold WNS at fast, ps" [format %.1f [sta::worst_slack -min -scene fast]] \
  "hold TNS at fast, ps" [format %.1f [sta::total_negative_slack -min -scene fast]]] {
  puts [format "place: %-24s %s" $label $value]
  puts $summary [format "%-24s %s" $label $value]
}
close $summary
report_design_area >> $build_dir/place_summary.rpt

# tool-specific reports
if {[info exists ::env(PLACE_REPORT_HOOK)] && $::env(PLACE_REPORT_HOOK) ne ""} {
  source $::env(PLACE_REPORT_HOOK)
}

write_pool_dump place $build_dir/pool_place.tsv
save_stage place
