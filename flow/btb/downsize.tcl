# Lubango-BTB downsizing of the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pool.tcl]
load_built_stage eco
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment

# standard cells by name, with master and place
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    dict set states [$inst getName] [list [$master getName] [$inst getLocation]]
  }
  return $states
}

# cells whose master differs from a snapshot, with the old master
proc resized_cells {states} {
  set cells {}
  dict for {name state} [cell_states] {
    if {[dict exists $states $name] && [lindex $state 0] ne [lindex [dict get $states $name] 0]} {
      dict set cells $name [lindex [dict get $states $name] 0]
    }
  }
  return $cells
}

# cells that a snapshot does not have
proc new_cells {states} {
  set cells {}
  foreach name [dict keys [cell_states]] {
    if {![dict exists $states $name]} { lappend cells $name }
  }
  return $cells
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / $::dbu / $::dbu}
}

proc design_power {scene} { lindex [sta::design_power [sta::find_scene $scene]] 3 }
proc limit_failures {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Setup must stay at 0 or above and hold at FF at the routed round's
# margin, in both modes. A scene that the round left below either keeps
# its own figure as the bound instead.
proc timing_held {} {
  foreach scene {slow fast shift_slow shift_fast} {
    if {[sta::worst_slack -max -scene $scene] < min(0.0, [dict get $::setup_before $scene])} { return 0 }
  }
  foreach scene {fast shift_fast} {
    if {[sta::worst_slack -min -scene $scene] < min($::eco_hold_margin, [dict get $::hold_before $scene])} { return 0 }
  }
  expr {[limit_failures] <= $::limits_before}
}
proc worst_fast_hold {} {
  expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene shift_fast])}
}

# time the routed round's result on its own extraction
read_extraction $build_dir/downsize_eco.spef
puts "downsize: timing on extracted parasitics of eco.odb"
slack_summary downsize_before $build_dir/downsize_before.rpt
report_design_area >> $build_dir/downsize_before.rpt

# record the figures to hold and compare
foreach scene {slow fast shift_slow shift_fast} {
  dict set setup_before $scene [sta::worst_slack -max -scene $scene]
  dict set hold_before $scene [sta::worst_slack -min -scene $scene]
}
set limits_before [limit_failures]
set area_before [cell_area]
set states [cell_states]
foreach scene {slow fast} { dict set power_before $scene [design_power $scene] }
foreach name [dict keys $states] {
  dict set cell_power_before $name [lindex [sta::instance_power [sta::find_instance $name] [sta::find_scene slow]] 3]
}
set power_report $build_dir/downsize_power.rpt
set channel [open $power_report w]
puts $channel "before, on downsize_eco.spef"
close $channel
foreach scene {slow fast} {
  report_power -scene $scene >> $power_report
}

# size cells down where setup slack allows, with the fillers out of the way
remove_fillers
global_route -start_incremental

# Size into the slack above the margin. The first call in a session can
# take its whole sizing back and change no cell, so the call is repeated
# until a pass adds no resized cell.
# The spare flops are not dont_touch, so that their scan and clock pins
# stay open to repair; the sizing skips them by name, and only for itself.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[pool_is_spare $inst] && [regexp {^SDFH} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend spare_flops $inst
  }
}
puts "downsize: [llength $spare_flops] spare flops held from the sizing"
set resized_count 0
for {set pass 1} {$pass <= $downsize_passes} {incr pass} {
  repair_timing -recover_power $downsize_percent -setup_margin $downsize_setup_margin \
    -skip_buffering -skip_buffer_removal -skip_pin_swap
  set count [dict size [resized_cells $states]]
  puts "downsize: pass $pass, $count cells resized"
  if {$pass > 1 && $count == $resized_count} break
  set resized_count $count
}

foreach inst $spare_flops { $inst setDoNotTouch 0 }

# repair hold at the fast corner where the smaller cells took it under the margin
set hold_after_sizing [worst_fast_hold]
puts "downsize: worst hold at fast and shift_fast [format %.1f $hold_after_sizing] ps after sizing"
if {$hold_after_sizing < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
  puts "downsize: worst hold at fast and shift_fast [format %.1f [worst_fast_hold]] ps after hold repair"
}

# Take every resize and hold buffer back if setup, hold or a limit is
# lost all the same. remove_buffers is called only with a list, because
# without one it removes every buffer of the design.
if {![timing_held]} {
  set resized [resized_cells $states]
  set added [new_cells $states]
  puts "downsize: timing not held, [dict size $resized] resized cells go back and [llength $added] new cells go"
  dict for {name master} $resized { replace_cell $name $master }
  if {[llength $added]} { remove_buffers $added }
}

# Legalize with every cell locked that is unchanged since a snapshot, so
# only resized, moved and new cells move. Then take the wires off every net
# at a new or moved cell. A cell resized in place keeps its wires and the
# router mends them at the new pins, because routing those nets from
# scratch left the smaller drivers on slower wires and cost up to 28 ps on
# the FA loop. Nets of any marker are routed again from scratch, as the
# routed round does, since a knot around the moved cells can outlast the
# router's rounds.
proc marker_nets {} {
  set channel [open $::build_dir/downsize_drc.rpt]
  set text [read $channel]
  close $channel
  set nets {}
  foreach name [lsort -unique [regexp -all -inline {net:[^\s]+} $text]] {
    set net [$::block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  return $nets
}
proc route_changes {states} {
  set locked {}
  set current [cell_states]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $states $name] || ![dict exists $current $name]} continue
    if {[dict get $states $name] eq [dict get $current $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set nets {}
  set changed_cells 0
  dict for {name state} [cell_states] {
    if {[dict exists $states $name] && [lindex [dict get $states $name] 1] eq [lindex $state 1]} continue
    incr changed_cells
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  puts "downsize: $changed_cells cells new or moved, [dict size $nets] nets routed again"
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/downsize_drc.rpt -droute_end_iter $::route_iterations -verbose 1

  for {set pass 1} {$pass <= $::eco_reroute_passes} {incr pass} {
    set marked [marker_nets]
    if {![llength $marked]} break
    puts "downsize: pass $pass routes [llength $marked] nets of the markers again"
    global_route -start_incremental
    foreach net $marked {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/downsize_drc.rpt -droute_end_iter $::route_iterations -verbose 1
  }
}

# place and route what the sizing changed
route_changes $states

# repair antennas on the nets routed again
set antennas [check_antennas -report_file $build_dir/downsize_antenna.rpt]
puts "downsize: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $build_dir/downsize_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $build_dir/downsize_antenna.rpt]
  puts "downsize: $antennas antenna violations after repair"
}

# fill, supplies and placement check
filler_placement $filler_masters
connect_supplies
check_placement -report_file_name $build_dir/downsize_check.rpt

# time the result on its own extraction
read_extraction $build_dir/downsize.spef

# Repair setup on the failing paths where routing the changed nets again
# took a path under zero: a net that the router lays anew can come out
# longer than the sizing assumed.
set late [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene shift_slow])}]
if {$late < 0} {
  puts "downsize: setup [format %.1f $late] ps after routing, repair of the failing paths"
  set repair_states [cell_states]
  remove_fillers
  global_route -start_incremental
  if {[info exists ::env(ECO_SETUP_HOOK)] && $::env(ECO_SETUP_HOOK) ne ""} {
    source $::env(ECO_SETUP_HOOK)
  } else {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  route_changes $repair_states
  set antennas [check_antennas -report_file $build_dir/downsize_antenna.rpt]
  puts "downsize: $antennas antenna violations after the setup repair"
  filler_placement $filler_masters
  connect_supplies
  check_placement -report_file_name $build_dir/downsize_check.rpt
  read_extraction $build_dir/downsize.spef
}
slack_summary downsize $build_dir/downsize_summary.rpt

# count router markers and wiring faults
if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
  set ::check_stage downsize
  source $::env(ROUTE_CHECK_HOOK)
}

# resized cells by old and new master
set resized [resized_cells $states]
set pairs {}
dict for {name master} $resized {
  dict incr pairs "$master [[[$block findInst $name] getMaster] getName]"
}
set added [llength [new_cells $states]]
set channel [open $build_dir/downsize_cells.rpt w]
puts $channel [format "%-26s %-26s %6s" from to cells]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts $channel [format "%-26s %-26s %6d" {*}$pair $count]
}
puts $channel [format "%-53s %6d" total [dict size $resized]]
close $channel

# power of the resized cells and of the design, before and after
set cell_power_after 0.0
set resized_power_before 0.0
dict for {name master} $resized {
  set resized_power_before [expr {$resized_power_before + [dict get $cell_power_before $name]}]
  set cell_power_after [expr {$cell_power_after + \
    [lindex [sta::instance_power [sta::find_instance $name] [sta::find_scene slow]] 3]}]
}
set channel [open $power_report a]
puts $channel "after, on downsize.spef"
close $channel
foreach scene {slow fast} {
  report_power -scene $scene >> $power_report
}

# summary after the sizing
set area_after [cell_area]
set summary [open $build_dir/downsize_summary.rpt a]
puts $summary [format "cells resized               %d (%d new cells)" [dict size $resized] $added]
puts $summary [format "standard cell area, um2     %.1f before, %.1f after" $area_before $area_after]
puts $summary [format "antenna violations          %d" $antennas]
puts $summary [format "resized cells' power, uW    %.1f before, %.1f after at slow" \
  [expr {$resized_power_before * 1e6}] [expr {$cell_power_after * 1e6}]]
foreach scene {slow fast} {
  set before [dict get $power_before $scene]
  set after [design_power $scene]
  puts $summary [format "design power %-4s, mW       %.3f before, %.3f after (%+.2f%%)" $scene \
    [expr {$before * 1e3}] [expr {$after * 1e3}] [expr {($after - $before) / $before * 100}]]
}
close $summary
report_design_area >> $build_dir/downsize_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $build_dir/downsize_timing.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build_dir/downsize_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/downsize_limits.rpt

# stop short of saving a result that gave timing or routing away
proc marker_count {file} {
  set channel [open $file]
  set count [llength [regexp -all -inline {violation type:} [read $channel]]]
  close $channel
  return $count
}
set markers [marker_count $build_dir/downsize_drc.rpt]
if {[info exists ::check_stage]} { incr markers [marker_count $build_dir/downsize_drc_check.rpt] }
if {$markers || $antennas} {
  error "downsize: $markers router markers and $antennas antenna violations left"
}
if {![timing_held]} {
  error "downsize: setup, hold or a limit was not held, see downsize_summary.rpt"
}
write_pool_dump downsize $build_dir/pool_downsize.tsv
save_stage downsize
