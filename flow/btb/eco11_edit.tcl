# Lubango-BTB release 1.1 ECO, netlist edit and placement

source [file join [file dirname [info script]] common.tcl]
set base_dir $::env(BASE_DIR)
read_corners
read_db $base_dir/eco.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $clock_route_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# time the released layout on its own extraction
read_modes
read_extraction $build_dir/eco11_base.spef
slack_summary eco11_base $build_dir/eco11_base.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build_dir/eco11_base_timing.rpt

# clear the fillers and follow the edits in the global router
remove_fillers
set released {}
set released_names [dict create]
foreach inst [$block getInsts] {
  lappend released $inst
  dict set released_names [$inst getName] 1
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Query the released netlist

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco11: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco11: [$inst getName]/$pin is open" }
  return $net
}

# inverted output of a released register, by its RTL name
proc register_qn {name} { pin_net [find_inst $name] QN }

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc counter_name {bit} { format {u_regs\/counter\[%d\]$_DFFE_PP_} $bit }
proc register_name {base bit} { format {u_regs\/%s\[%d\]$_DFFE_PP_} $base $bit }

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# ---------------------------------------------------------------------------
# Build new cells

set added {}
proc add_cell {master name x y} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "eco11: no master $master" }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} { error "eco11: could not create $name" }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco11: could not create net $name" }
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco11: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] > 1} { touch $net }
}

# A gate with its inputs on nets and its output on a new net of its own
proc gate {master name x y inputs} {
  set inst [add_cell $master $name $x $y]
  dict for {pin net} $inputs { hook $inst $pin $net }
  set out [add_net ${name}_y]
  [$inst findITerm Y] connect $out
  return $out
}

# ---------------------------------------------------------------------------
# Places

set regs_x 22.0
set regs_y 108.0
lassign [location [find_inst {u_upd\/copy_a_ways\[0\]$_DFF_P_}]] update_x update_y
lassign [location [find_inst {u_regs\/control\[0\]$_DFFE_PP_}]] control_x control_y

# Reset the new registers from the nearest net of the synchronous reset
# tree that carries the reset inverted (an even count of inverters behind
# the fan-out register's QN).
proc reset_low_near {x y} {
  set start [register_qn {u_core_reset\/reset$_DFF_P_}]
  set stack [list [list $start 0]]
  set seen {}
  set best ""
  set best_distance 1e9
  while {[llength $stack]} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {!$inverted && $driver ne "NULL"} {
      lassign [location [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend stack [list $out [expr {$inverted ^ [string match INV* $master]}]] }
    }
  }
  if {$best eq ""} { error "eco11: no inverted reset net found" }
  puts "eco11: reset from [$best getName], [format %.1f $best_distance] um from the group"
  return $best
}
set reset_low [reset_low_near $regs_x $regs_y]

# ---------------------------------------------------------------------------
# Event: the pair's F0 saw an update write copy A while level 1 was enabled

set write_idle [gate AND2x2_ASAP7_75t_L eco11_copy_a_idle $update_x $update_y [dict create \
  A [register_qn {u_upd\/copy_a_ways\[0\]$_DFF_P_}] B [register_qn {u_upd\/copy_a_ways\[1\]$_DFF_P_}]]]
set update_write [gate NOR2x2_ASAP7_75t_L eco11_update_write $update_x $update_y [dict create \
  A [register_qn {u_upd\/scrub_done$_DFFE_PP_}] B $write_idle]]
set l1_enable [gate INVx1_ASAP7_75t_L eco11_l1_enable $control_x $control_y [dict create \
  A [register_qn {u_regs\/control\[0\]$_DFFE_PP_}]]]
set lost_d [gate AND2x2_ASAP7_75t_L eco11_lost_d $regs_x $regs_y [dict create A $update_write B $l1_enable]]

# Take the pair's valid and flush flags from the released buffer trees
# near the register block, on branches that lead to no port, so that the
# fe_ outputs keep their timing. A tap on the flop's own output slowed
# fe_blk0_valid by 41 ps.
proc port_reachable {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [port_reachable $out]} { return 1 }
  }
  return 0
}

proc flag_near {register x y} {
  set stack [list [list [register_qn $register] 1]]
  set best ""
  set best_any ""
  while {[llength $stack]} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    set free [expr {![port_reachable $net]}]
    foreach iterm [$net getITerms] {
      lassign [location [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 2])} { set best [list $net $inverted $distance] }
      if {$best_any eq "" || $distance < [lindex $best_any 2]} { set best_any [list $net $inverted $distance] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend stack [list $out [expr {$inverted ^ [string match INV* $master]}]] }
    }
  }
  if {$best eq ""} {
    puts "eco11: every branch of $register leads to a port, so the tap goes where the branch already runs"
    set best $best_any
  }
  puts "eco11: $register from [[lindex $best 0] getName] (inverted [lindex $best 1]), [format %.1f [lindex $best 2]] um from the group"
  return [lrange $best 0 1]
}

proc flag_high {register x y name} {
  lassign [flag_near $register $x $y] net inverted
  if {!$inverted} { return $net }
  gate INVx1_ASAP7_75t_L $name $x $y [dict create A $net]
}
proc flag_low {register x y name} {
  lassign [flag_near $register $x $y] net inverted
  if {$inverted} { return $net }
  gate INVx1_ASAP7_75t_L $name $x $y [dict create A $net]
}

set valid_low [flag_low {u_fa\/blk0_valid$_SDFF_PP0_} $regs_x $regs_y eco11_valid_low]
set flush_high [flag_high {u_fa\/flush_valid$_SDFF_PP0_} $regs_x $regs_y eco11_flush]
set pair_checked [gate NOR2x1_ASAP7_75t_L eco11_pair_checked $regs_x $regs_y [dict create \
  A $valid_low B $flush_high]]

# ---------------------------------------------------------------------------
# New registers, scan flops as in the released netlist

set flops {}
proc add_flop {name d x y} {
  set inst [add_cell SDFHx1_ASAP7_75t_L $name $x $y]
  hook $inst D $d
  set q [add_net "eco11_q[llength $::flops]"]
  [$inst findITerm QN] connect $q
  lappend ::flops $inst
  return $q
}

set lost_f1_n [add_flop {l1_lost_f1$_DFF_P_} $lost_d $regs_x $regs_y]
set lost_f1 [gate INVx1_ASAP7_75t_L eco11_lost_f1 $regs_x $regs_y [dict create A $lost_f1_n]]
set event_d [gate AND3x1_ASAP7_75t_L eco11_event_d $regs_x $regs_y [dict create \
  A $reset_low B $pair_checked C $lost_f1]]
set event_n [add_flop {l1_lost_event$_SDFF_PP0_} $event_d $regs_x $regs_y]

# ---------------------------------------------------------------------------
# Write and read decode of 0x0030

proc address_low {bit} { register_qn [register_name command_addr $bit] }
set match_a [gate AND5x1_ASAP7_75t_L eco11_match_a $regs_x $regs_y [dict create \
  A [address_low 0] B [address_low 1] C [address_low 2] D [address_low 3] E [address_low 6]]]
set match_b [gate AND5x1_ASAP7_75t_L eco11_match_b $regs_x $regs_y [dict create \
  A [address_low 7] B [address_low 8] C [address_low 9] D [address_low 10] E [address_low 11]]]
set match_c [gate AND4x1_ASAP7_75t_L eco11_match_c $regs_x $regs_y [dict create \
  A [address_low 12] B [address_low 13] C [address_low 14] D [address_low 15]]]
set match_d [gate NOR2x1_ASAP7_75t_L eco11_match_d $regs_x $regs_y [dict create \
  A [address_low 4] B [address_low 5]]]
set match [gate AND4x1_ASAP7_75t_L eco11_match $regs_x $regs_y [dict create \
  A $match_a B $match_b C $match_c D $match_d]]

set request [gate INVx1_ASAP7_75t_L eco11_request $regs_x $regs_y [dict create \
  A [register_qn {u_regs\/u_request_sync\/q$_DFF_P_}]]]
set ack_low [register_qn {u_regs\/core_ack$_DFF_P_}]
set write [gate INVx1_ASAP7_75t_L eco11_write $regs_x $regs_y [dict create \
  A [register_qn {u_regs\/command_write$_DFFE_PP_}]]]

set select_write [gate AND5x2_ASAP7_75t_L eco11_select_write $regs_x $regs_y [dict create \
  A $reset_low B $request C $ack_low D $write E $match]]
set hold_write [gate INVx4_ASAP7_75t_L eco11_hold_write $regs_x $regs_y [dict create A $select_write]]
set reset_high [gate INVx1_ASAP7_75t_L eco11_reset $regs_x $regs_y [dict create A $reset_low]]
set hold_count [gate OR2x4_ASAP7_75t_L eco11_hold_count $regs_x $regs_y [dict create \
  A $select_write B $reset_high]]
set read [gate AND4x1_ASAP7_75t_L eco11_read $regs_x $regs_y [dict create \
  A $reset_low B $request C $ack_low D $match]]
set read_low [gate INVx4_ASAP7_75t_L eco11_read_low $regs_x $regs_y [dict create A $read]]

# ---------------------------------------------------------------------------
# Counter, with a prefix OR in place of a ripple carry. Element 0 is the
# inverted event and element k the inverted bit k-1, so the OR of elements
# 0 to k is low exactly when bit k must toggle.

set counter_d {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend counter_d [add_net eco11_count_d$bit]
}
set counter_n {}
for {set bit 0} {$bit < 32} {incr bit} {
  set inst [add_cell SDFHx1_ASAP7_75t_L [counter_name [expr {256 + $bit}]] $regs_x $regs_y]
  hook $inst D [lindex $counter_d $bit]
  set q [add_net eco11_count_q$bit]
  [$inst findITerm QN] connect $q
  lappend flops $inst
  lappend counter_n $q
}

set prefix [linsert [lrange $counter_n 0 30] 0 $event_n]
set span 1
set level 0
while {$span < 32} {
  incr level
  set next $prefix
  for {set k 0} {$k < 32} {incr k} {
    if {($k / $span) % 2 == 0} continue
    set from [expr {($k / $span) * $span - 1}]
    set fanout [expr {($k + 1) % (2 * $span) == 0 ? 2 * $span + 1 : 2}]
    set master [expr {$fanout > 8 ? "OR2x6_ASAP7_75t_L" : ($fanout > 3 ? "OR2x4_ASAP7_75t_L" : "OR2x2_ASAP7_75t_L")}]
    lset next $k [gate $master eco11_prefix_${level}_$k $regs_x $regs_y [dict create \
      A [lindex $prefix $from] B [lindex $prefix $k]]]
  }
  set prefix $next
  set span [expr {$span * 2}]
}

for {set bit 0} {$bit < 32} {incr bit} {
  set count_n [gate XNOR2x1_ASAP7_75t_L eco11_count_$bit $regs_x $regs_y [dict create \
    A [lindex $counter_n $bit] B [lindex $prefix $bit]]]
  set inst [add_cell OAI22x1_ASAP7_75t_L eco11_next_$bit $regs_x $regs_y]
  hook $inst A1 $hold_write
  hook $inst A2 [register_qn [register_name command_wdata $bit]]
  hook $inst B1 $hold_count
  hook $inst B2 $count_n
  [$inst findITerm Y] connect [lindex $counter_d $bit]
}

# ---------------------------------------------------------------------------
# Read data: 0x0030 reads as zero through the released decode, so the
# counter is ORed in ahead of each read-data register.

for {set bit 0} {$bit < 32} {incr bit} {
  set register [find_inst [register_name core_rdata $bit]]
  lassign [location $register] x y
  set old_d [pin_net $register D]
  touch $old_d
  [$register findITerm D] disconnect
  set selected [gate NOR2x1_ASAP7_75t_L eco11_read_$bit $x $y [dict create \
    A $read_low B [lindex $counter_n $bit]]]
  set inst [add_cell OR2x2_ASAP7_75t_L eco11_read_data_$bit $x $y]
  hook $inst A $old_d
  hook $inst B $selected
  set new_d [add_net eco11_read_data_d$bit]
  [$inst findITerm Y] connect $new_d
  [$register findITerm D] connect $new_d
}

puts "eco11: [llength $added] cells added, [llength $flops] of them registers"

# ---------------------------------------------------------------------------
# Spread the group over a grid around the register block, then legalize
# the new cells alone: every released cell is locked where it stands.

set group {}
foreach inst $added {
  lassign [location $inst] x y
  if {$x == $regs_x && $y == $regs_y} { lappend group $inst }
}

# Find the window nearest the register block with room for the group. The
# released placement fills the block's own area to about 70%, and the
# macros' halos lie south of it.
proc free_window {target_x target_y size} {
  set tile 2.0
  set die [$::block getDieArea]
  set columns [expr {int([$die xMax] / $::dbu / $tile) + 1}]
  set rows [expr {int([$die yMax] / $::dbu / $tile) + 1}]
  set used [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($::dbu)}]
    set y0 [expr {[$box yMin] / double($::dbu)}]
    set x1 [expr {[$box xMax] / double($::dbu)}]
    set y1 [expr {[$box yMax] / double($::dbu)}]
    for {set i [expr {int($x0 / $tile)}]} {$i <= int(($x1 - 1e-6) / $tile)} {incr i} {
      for {set j [expr {int($y0 / $tile)}]} {$j <= int(($y1 - 1e-6) / $tile)} {incr j} {
        set overlap [expr {(min($x1, ($i + 1) * $tile) - max($x0, $i * $tile)) * (min($y1, ($j + 1) * $tile) - max($y0, $j * $tile))}]
        if {[dict exists $used "$i $j"]} { set overlap [expr {$overlap + [dict get $used "$i $j"]}] }
        dict set used "$i $j" $overlap
      }
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    for {set i [expr {int([$box xMin] / $::dbu / $tile)}]} {$i <= int([$box xMax] / $::dbu / $tile)} {incr i} {
      for {set j [expr {int([$box yMin] / $::dbu / $tile)}]} {$j <= int([$box yMax] / $::dbu / $tile)} {incr j} {
        dict set used "$i $j" [expr {$tile * $tile}]
      }
    }
  }
  set core [$::block getCoreArea]
  set span [expr {int($size / $tile)}]
  set best ""
  set best_distance 1e9
  for {set i [expr {int([$core xMin] / $::dbu / $tile) + 1}]} {$i + $span < int([$core xMax] / $::dbu / $tile)} {incr i} {
    for {set j [expr {int([$core yMin] / $::dbu / $tile) + 1}]} {$j + $span < int([$core yMax] / $::dbu / $tile)} {incr j} {
      set x [expr {($i + $span / 2.0) * $tile}]
      set y [expr {($j + $span / 2.0) * $tile}]
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance >= $best_distance} continue
      set taken 0.0
      for {set a $i} {$a < $i + $span} {incr a} {
        for {set b $j} {$b < $j + $span} {incr b} {
          if {[dict exists $used "$a $b"]} { set taken [expr {$taken + [dict get $used "$a $b"]}] }
        }
      }
      if {$taken / ($span * $span * $tile * $tile) < 0.3} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "eco11: no free window of $size um" }
  return $best
}

set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $released {
  if {![string match {u_regs\\/*} [$inst getName]]} continue
  lassign [location $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
lassign [free_window [expr {$sum_x / $count}] [expr {$sum_y / $count}] 14.0] group_x group_y
puts "eco11: group placed around ($group_x, $group_y), register block centre ([format %.1f [expr {$sum_x / $count}]], [format %.1f [expr {$sum_y / $count}]])"
set columns [expr {int(ceil(sqrt([llength $group] / 4.0)))}]
set index 0
foreach inst $group {
  set x [expr {$group_x + 2.0 * ($index % $columns) - $columns}]
  set y [expr {$group_y + 0.54 * ($index / $columns) - 0.27 * [llength $group] / $columns}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr index
}

proc legalize_new_cells {} {
  set locked {}
  foreach inst $::released {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new_cells

# ---------------------------------------------------------------------------
# Clock: three new leaves, about as loaded as their neighbours (12 flops),
# behind one new buffer on the parent of the register block's leaves. The
# parent takes one load more, not three: three moved the launch of the
# released counters' ripple paths 5 ps later.

set sample_leaf [pin_net [find_inst [register_name core_rdata 0]] CLK]
set leaf_buffer [[$sample_leaf getFirstOutput] getInst]
set clock_parent [pin_net $leaf_buffer A]
set leaf_master [[$leaf_buffer getMaster] getName]
set by_x [lsort -real -index 0 [lmap flop $flops { list [lindex [location $flop] 0] $flop }]]
set leaves 3
lassign [location [lindex $by_x [expr {[llength $by_x] / 2}] 1]] trunk_x trunk_y
set trunk [add_cell $leaf_master eco11_clkbuf_trunk $trunk_x $trunk_y]
hook $trunk A $clock_parent
set trunk_net [add_net eco11_clknet_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
set per_leaf [expr {int(ceil([llength $by_x] / double($leaves)))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set members [lmap entry [lrange $by_x [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]] { lindex $entry 1 }]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    lassign [location $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set buffer [add_cell $leaf_master eco11_clkbuf_leaf_$leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  hook $buffer A $trunk_net
  set net [add_net eco11_clknet_leaf_$leaf]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach flop $members { [$flop findITerm CLK] connect $net }
  puts "eco11: clock leaf $leaf drives $count flops"
}
legalize_new_cells

# ---------------------------------------------------------------------------
# Scan: the new flops go into one clk chain, ahead of the nearest clk flop
# that is not new. Their count is even, so the chain keeps its polarity.

if {[llength $flops] % 2} { error "eco11: an odd count of new flops would invert a chain" }
set new_flops [dict create]
foreach flop $flops { dict set new_flops [$flop getName] 1 }
set best ""
set best_distance 1e9
foreach inst $released {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} continue
  lassign [location $inst] x y
  set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
  if {$distance < $best_distance} { set best $inst; set best_distance $distance }
}
set chain_next $best
set chain_in [pin_net $chain_next SI]
touch $chain_in
[$chain_next findITerm SI] disconnect

set ordered [lsort -real -index 1 [lsort -real -index 0 [lmap flop $flops { concat [location $flop] $flop }]]]
# The new leaves clock later than the released ones, so the link from the
# released chain into the first new flop gets a buffer for hold.
lassign [lindex $ordered 0] first_x first_y
set previous [gate BUFx2_ASAP7_75t_L eco11_scan_hold $first_x $first_y [dict create A $chain_in]]
foreach entry $ordered {
  set flop [lindex $entry 2]
  hook $flop SI $previous
  set previous [pin_net $flop QN]
}
hook $chain_next SI $previous
puts "eco11: [llength $flops] flops stitched ahead of [$chain_next getName]"
legalize_new_cells

# scan enable from the nearest released flop
foreach flop $flops {
  lassign [location $flop] x y
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$block getInsts] {
    if {[dict exists $new_flops [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $nearest_distance} { set nearest $inst; set nearest_distance $distance }
  }
  hook $flop SE [pin_net $nearest SE]
}
connect_supplies

# ---------------------------------------------------------------------------
# Time the group on placement estimates and mend hold on the new paths

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -through [get_pins eco11_next_*/Y] -digits 1 > $build_dir/eco11_place_counter.rpt
report_checks -path_delay max -scenes slow -through [get_pins eco11_count_*/Y] -digits 1 > $build_dir/eco11_place_increment.rpt
report_checks -path_delay max -scenes slow -through [get_pins eco11_read_data_*/Y] -digits 1 > $build_dir/eco11_place_read.rpt
slack_summary eco11_place $build_dir/eco11_place.rpt
if {[sta::worst_slack -min -scene fast] < 0 || [sta::worst_slack -min -scene shift_fast] < 0} {
  repair_timing -hold -hold_margin $hold_margin
  legalize_new_cells
  estimate_parasitics -placement
  slack_summary eco11_place_hold $build_dir/eco11_place_hold.rpt
}

# ---------------------------------------------------------------------------
# Route the changed nets globally

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco11: [dict size $touched] released nets lose their wires"
global_route -end_incremental -congestion_report_file $build_dir/eco11_congestion.rpt
estimate_parasitics -global_routing
slack_summary eco11_groute $build_dir/eco11_groute.rpt
report_checks -path_delay max -scenes slow -through [get_pins eco11_next_*/Y] -digits 1 > $build_dir/eco11_groute_counter.rpt

set list [open $build_dir/eco11_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]]} {
    puts $list "[$inst getName] [[$inst getMaster] getName] [location $inst]"
  }
}
close $list
write_db $build_dir/eco11_place.odb
write_def $build_dir/eco11_place.def
puts "eco11: saved $build_dir/eco11_place.odb"
