# Routed wiring checks

# count the router's markers again, and opens and dead ends by metal
if {![info exists ::check_stage]} { set ::check_stage route }
set drc_file $::build_dir/${::check_stage}_drc_check.rpt
detailed_route -check_only -output_drc $drc_file
set markers [llength [regexp -all -inline {violation type:} [read [set channel [open $drc_file]]]]]
close $channel
set faults [check_wiring]
puts "$::check_stage: $markers router markers, $faults wiring faults"
set check [open $::build_dir/${::check_stage}_wiring.rpt w]
puts $check "router markers  $markers"
puts $check "wiring faults   $faults"
close $check
