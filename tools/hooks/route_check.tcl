# Routed wiring checks

# count the router's markers again, and opens and dead ends by metal
set markers [detailed_route -check_only -output_drc $::build_dir/route_drc_check.rpt]
set faults [check_wiring]
puts "route: $markers router markers, $faults wiring faults"
set check [open $::build_dir/route_wiring.rpt w]
puts $check "router markers  $markers"
puts $check "wiring faults   $faults"
close $check
