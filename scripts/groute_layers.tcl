# Global-route wire length by layer: the length of each net's route guides
# along its layer's direction, from a database saved after global routing.
# DB names the database and REPORT the report; a database without guides
# fails.
set db_file $::env(DB)
set report_file $::env(REPORT)
if {[catch {read_db $db_file} message]} { puts "groute_layers: FAIL cannot read $db_file: $message"; exit 1 }
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set length [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] == 0} continue
    set box [$guide getBox]
    set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
    dict incr length [$layer getName] $along
    incr guides
  }
}
if {$guides == 0} { puts "groute_layers: FAIL $db_file holds no route guides"; exit 1 }
set report [open $report_file w]
set total 0
puts $report "global-route guide length by layer, um, of $db_file"
foreach layer [lsort [dict keys $length]] {
  set um [expr {[dict get $length $layer] / double($dbu)}]
  set total [expr {$total + $um}]
  puts $report [format "%-4s %10.0f" $layer $um]
}
puts $report [format "%-4s %10.0f" all $total]
close $report
puts "groute_layers: $guides guides, [format %.0f $total] um in all, in $report_file"
