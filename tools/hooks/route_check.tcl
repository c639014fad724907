# Routed wiring checks

# count the router's markers again, and opens and dead ends by metal
if {![info exists ::check_stage]} { set ::check_stage route }
set drc_file $::build_dir/${::check_stage}_drc_check.rpt
detailed_route -check_only -output_drc $drc_file
set markers [llength [regexp -all -inline {violation type:} [read [set channel [open $drc_file]]]]]
close $channel

# Keep the listing of check_wiring, which names each fault's net on a line
# of its own, so that the stage can route those nets again.
sta::redirect_string_begin
set faults [check_wiring -verbose]
set listing [sta::redirect_string_end]
puts -nonewline $listing
set ::wiring_fault_nets {}
foreach line [split $listing "\n"] {
  if {[string match {\[*} $line]} continue
  foreach word $line {
    if {[[ord::get_db_block] findNet $word] ne "NULL"} {
      if {$word ni $::wiring_fault_nets} { lappend ::wiring_fault_nets $word }
      break
    }
  }
}
if {[llength $::wiring_fault_nets] < min($faults, 1)} {
  error "$::check_stage: check_wiring found $faults faults and no net could be read from its listing"
}
puts "$::check_stage: $markers router markers, $faults wiring faults"
set check [open $::build_dir/${::check_stage}_wiring.rpt w]
puts $check "router markers  $markers"
puts $check "wiring faults   $faults"
close $check
