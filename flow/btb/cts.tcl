# Lubango-BTB clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pool.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage place
set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAMs' clock pins off the clock before the tree. The tree builder
# would give them a macro tree of their own, clocked apart from the
# registers that drive their addresses and take their data.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  if {[$pin getNet] eq "NULL"} { error "cts: [plain_name $inst] has no clock" }
  lappend sram_pins $pin
  $pin disconnect
}
puts "cts: took [llength $sram_pins] SRAM clock pins off the clock"

# build both trees
estimate_parasitics -placement
if {[info exists ::env(CTS_TREE_HOOK)] && $::env(CTS_TREE_HOOK) ne ""} {
  source $::env(CTS_TREE_HOOK)
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size
}

# a net with buffers alone between it and a clock port
proc on_plain_trunk {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# leaf buffers of the clk tree that no clock gate follows or precedes, from
# the design's own flops: the pool's spare flops are ungated and would give
# every SRAM a new leaf beside it
set leaves {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]] || [pool_is_spare $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set leaf [$driver getInst]
  if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
  set parent [[$leaf findITerm A] getNet]
  if {[on_plain_trunk $parent] && [clock_root [$inst findITerm CLK]] eq "clk"} {
    dict set leaves [$net getName] $leaf
  }
}
puts "cts: [dict size $leaves] ungated leaf buffers on clk"

# Hang each SRAM on the register tree: a buffer beside the clock pin is
# driven from the nearest ungated leaf's input, or from a level above it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach pin $sram_pins {
  set inst [$pin getInst]
  set pin_box [$pin getBBox]
  set best ""
  dict for {net leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $nearest} { set best $leaf; set nearest $distance }
  }
  if {$best eq ""} { error "cts: no ungated leaf of the register tree for [plain_name $inst]" }

  # drive the pin from above the leaf
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set parent [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  if {$sram_clock_driver_size} {
    set driver [[$parent getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $sram_clock_buffer} {
      puts "cts: [$driver getName] sized from [[$driver getMaster] getName] to $sram_clock_buffer"
      $driver swapMaster $master
    }
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the clock pin, outside the halo
  set macro_box [$inst getBBox]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s by sram_clock_buffer_%d (%s), leaf %.1f um away" [plain_name $inst] [$parent getName] \
    $index [$master getName] [expr {$nearest / double($dbu)}]]
  incr index
}

# Stitch the chains again along the tree, and remove the buffers that the
# stitch left driving nothing. Buffers and inverters that drove nothing
# before it, the spare pool's among them, stay.
set unloaded_before [unloaded_buffers $block]
stitch_scan_chains $block $scan_core_chain_count $scan_register_chain tree_order
remove_dead_buffers $block $unloaded_before
detailed_placement
connect_supplies

# port budgets again, now against the built tree, with shift beside func
estimate_parasitics -placement
read_modes
report_clock_latency -digits 1 > $build_dir/cts_latency_before.rpt

# Give the redirect's short paths their hold delay on the redirect branch,
# ahead of the next-address mux. Hold repair would put it on FA's D pins,
# which the level-0 loop shares.
set redirect_buffers 0
for {set round 0} {$round < $redirect_hold_rounds} {incr round} {
  set added 0
  foreach port [get_ports fe_redirect_*] {
    set input_buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    if {[llength $input_buffer] != 1} continue
    set output [get_pins -of_objects $input_buffer -filter "direction == output"]
    set hold_slack [get_property $output slack_min]
    set setup_slack [get_property $output slack_max]
    if {$hold_slack >= $hold_margin + $redirect_hold_extra || $setup_slack < $redirect_setup_keep} continue
    insert_buffer -buffer_cell $redirect_hold_buffer -net [get_nets -of_objects $output] -buffer_name redirect_hold
    incr added
  }
  if {!$added} break
  incr redirect_buffers $added
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $redirect_buffers hold buffers on the redirect branch in $round rounds"

# Give each short update port path a delay cell ahead of hold repair. These
# bits are busy, and the four to six small buffers that hold repair strings
# on each draw more than one delay cell of the same delay.
set port_delays 0
for {set round 0} {$round < $port_hold_delay_rounds} {incr round} {
  set added 0
  foreach port [get_ports $port_hold_delay_ports] {
    set input_buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    if {[llength $input_buffer] != 1} continue
    set output [get_pins -of_objects $input_buffer -filter "direction == output"]
    set hold_slack [get_property $output slack_min]
    set setup_slack [get_property $output slack_max]
    if {$hold_slack >= $hold_margin - $port_hold_delay_short || $setup_slack < $redirect_setup_keep} continue
    insert_buffer -buffer_cell $port_hold_delay_cell -net [get_nets -of_objects $output] -buffer_name port_hold_delay
    incr added
  }
  if {!$added} break
  incr port_delays $added
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $port_delays delay cells on the update port in $round rounds"

# Repair setup, then hold at every scene. The shift scenes add the hold of
# the scan chains, which func leaves untimed.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
connect_supplies
check_placement -report_file_name $build_dir/cts_check.rpt

# reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $build_dir/cts_latency.rpt
report_clock_skew -digits 1 >> $build_dir/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout net} \
  -digits 1 > $build_dir/cts_timing.rpt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -digits 1 > $build_dir/cts_hold.rpt
slack_summary cts $build_dir/cts_summary.rpt
report_design_area >> $build_dir/cts_summary.rpt

write_pool_dump cts $build_dir/pool_cts.tsv
save_stage cts
