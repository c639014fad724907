# Lubango-BTB scan flops and chains

# scan twin of a plain flop's master, empty for any other cell
proc scan_twin {name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    return SDFH${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc is_scan_flop {name} { regexp {^SDFH} $name }

# net of a port, made if the netlist left the port open
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flip-flop for the scan flop of the same drive. The
# instance is made anew under its own name, because swapMaster needs equal
# pins. SE goes to scan_en, and SI waits for the chains.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
        error "scan: $master_name of [$inst getName] has no scan twin"
      }
      continue
    }

    # note the connections
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    # make the scan flop in its place
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: swapped $swapped flip-flops for scan flops"
  return $swapped
}

# clock port that reaches a pin, through gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set next $candidate; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# a flop whose D comes from a port or from the other clock, through
# nothing but buffers and inverters
proc synchronizer_input {flop domain} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[is_scan_flop $master]} {
      return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# order flops along a snake of horizontal bands
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# names of the clock nets from a pin up to its clock port, root first
proc clock_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set path [linsert $path 0 [$net getName]]
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} break
    set iterm $next
  }
  join $path /
}

# Order flops along their clock tree: whole subtrees in turn, the leaves
# of one parent by where their first flop lies on the snake, and the flops
# of one leaf along the snake. Neighbours in a chain then share most of the
# tree, which keeps their skew and the shift mode's hold buffers low, and
# sibling leaves follow each other on the floor, which keeps SI wires short.
proc tree_order {flops band} {
  set keyed {}
  set first {}
  set rank 0
  foreach flop [snake_order $flops $band] {
    set path [clock_path [$flop findITerm CLK]]
    incr rank
    if {![dict exists $first $path]} { dict set first $path $rank }
    lappend keyed [list [join [lrange [split $path /] 0 end-1] /] $path $rank $flop]
  }
  set keyed [lmap entry $keyed { lreplace $entry 1 1 [dict get $first [lindex $entry 1]] }]
  lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }
}

# buffers, inverters and delay cells whose output drives nothing, by name
proc unloaded_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} { dict set names [$inst getName] 1 }
  }
  return $names
}

# Remove buffers and inverters that drive nothing, as a stitch leaves
# behind where a repair had buffered the old chain, and those that then
# drive nothing in turn. Those named in keep, which drove nothing before
# the stitch, and dont_touch cells stay.
proc remove_dead_buffers {block keep} {
  set removed 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set dead {}
    dict for {name flag} [unloaded_buffers $block] {
      if {[dict exists $keep $name]} continue
      set inst [$block findInst $name]
      if {[$inst isDoNotTouch]} continue
      lappend dead $inst
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    incr removed [llength $dead]
  }
  puts "scan: removed $removed buffers that the stitch left driving nothing, [dict size $keep] unloaded before it kept"
}

# join one chain from scan_in[index] to scan_out[index]
proc join_chain {block index flops} {
  set db [ord::get_db]

  # keep the chain from ending on a synchronizer's first stage
  set domain [clock_root [[lindex $flops 0] findITerm CLK]]
  set last [expr {[llength $flops] - 1}]
  for {set pick $last} {$pick >= 0 && [synchronizer_input [lindex $flops $pick] $domain]} {incr pick -1} {}
  if {$pick < 0} { error "scan: chain $index holds only synchronizer inputs" }
  if {$pick != $last} {
    set flops [linsert [lreplace $flops $pick $pick] end [lindex $flops $pick]]
  }

  # scan_in, then each QN into the next SI
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[llength [$block getNets]]"]
      $qn connect $previous
    }
  }

  # the last QN drives scan_out through the port's buffer
  set out_net [port_net $block "scan_out\[$index\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [llength $flops]
}

# Stitch by location after a first placement: chains 0 to 6 share the clk
# flops by columns, and chain 7 takes every reg_clk flop.
proc stitch_scan_chains {block core_chains register_chain {order snake_order}} {
  set core_flops {}
  set register_flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} continue
    switch -- [clock_root [$inst findITerm CLK]] {
      clk { lappend core_flops $inst }
      reg_clk { lappend register_flops $inst }
      default { error "scan: [$inst getName] is on no known clock" }
    }
  }
  if {![llength $register_flops]} { error "scan: no reg_clk flops for chain $register_chain" }

  # cut the core flops into columns of equal count
  set by_x [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [$flop getLocation] 0] $flop }]]
  set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
  set band [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 10}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set column [lmap entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 1 }]
    set length [join_chain $block $chain [$order $column $band]]
    puts "scan: chain $chain on clk, $length flops"
  }
  set length [join_chain $block $register_chain [$order $register_flops $band]]
  puts "scan: chain $register_chain on reg_clk, $length flops"
}
