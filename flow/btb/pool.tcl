# Lubango-BTB spare pool: the facts that scripts/check_pool.py judges
#
# write_pool_dump writes, for one stage's database, every spare instance
# with its master, placement status, place and dont_touch flag, each of its
# signal pins with the net's driver and loads, the clock and scan enable
# paths of the spare flops up to their ports, the loads reached from each
# spare flop's QN through buffers and inverters, and the centre of every other standard
# cell. For the planned change's taps it also writes the data pins of every
# register with their nets, and the centre of each such net, of each port's
# net and of each net that keeps a hierarchical name. It judges nothing:
# the check does, after each stage from the spares stage on, and a miss
# stops the build (Makefile, pool_check).

proc pool_is_spare {inst} { string match "${::spare_prefix}_*" [$inst getName] }

proc pool_term {iterm} {
  set inst [$iterm getInst]
  return "[plain_name $inst]:[[$inst getMaster] getName]:[[$iterm getMTerm] getName]"
}

# driver of a net: an output pin or an input port, or "-"
proc pool_driver {net} {
  if {$net eq "NULL"} { return "-" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [pool_term $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
  }
  return "-"
}

# loads of a net: input pins and output ports, or "-"
proc pool_loads {net} {
  if {$net eq "NULL"} { return "-" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads [pool_term $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads "port:[$bterm getName]" }
  }
  if {![llength $loads]} { return "-" }
  join $loads ,
}

# masters from a pin up to the port that drives its net through single-input
# cells (clock buffers and inverters, or a clock gate's CLK), and that port
proc pool_path_up {iterm} {
  set masters {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list [join $masters ,] -] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [join $masters ,] port:[$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list [join $masters ,] -] }
    set inst [$driver getInst]
    lappend masters [[$inst getMaster] getName]
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} { return [list [join $masters ,] -] }
    set iterm $next
  }
  return [list [join $masters ,] -]
}

# loads reached from a pin's net, through buffers, delay cells and
# inverters; a load behind an odd number of inverters is marked inverted
proc pool_chain_down {iterm} {
  set entries {}
  set nets [list [list [$iterm getNet] 0]]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach pair $nets {
      lassign $pair net inverted
      if {$net eq "NULL"} { lappend entries "-"; continue }
      set any 0
      set mark [expr {$inverted ? ":inverted" : ""}]
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT"} continue
        set any 1
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && [[$load getMTerm] getName] eq "A"} {
          lappend entries "buffer:$master"
          lappend next [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINVDC)} $master] && [[$load getMTerm] getName] eq "A"} {
          lappend entries "inverter:$master"
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } else {
          lappend entries "[pool_term $load]$mark"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend entries "port:[$bterm getName]$mark"; set any 1 }
      }
      if {!$any} { lappend entries "-" }
    }
    set nets $next
  }
  if {[llength $nets]} { lappend entries "deeper" }
  join $entries ,
}

proc write_pool_dump {stage file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "# spare pool of stage $stage, written by flow/btb/pool.tcl for scripts/check_pool.py"
  puts $out "stage\t$stage"
  set core [$block getCoreArea]
  puts $out [format "core\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [inst_box $inst] x0 y0 x1 y1
    if {![pool_is_spare $inst]} {
      if {[$inst getPlacementStatus] eq "NONE"} continue
      puts $out [format "cell\t%s\t%s\t%.3f\t%.3f" [plain_name $inst] [$master getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      continue
    }
    puts $out [format "spare\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%d\t%.3f\t%.3f" [plain_name $inst] [$master getName] \
      [$inst getPlacementStatus] $x0 $y0 [$inst getOrient] [$inst isDoNotTouch] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      puts $out [format "pin\t%s\t%s\t%s\t%s\t%s\t%s\t%s" [plain_name $inst] [$mterm getName] [$mterm getIoType] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}] [pool_driver $net] [pool_loads $net] \
        [expr {$net eq "NULL" ? 0 : [$net isDoNotTouch]}]]
    }
    if {[regexp {^SDFH} [$master getName]]} {
      foreach pin {CLK SE} {
        lassign [pool_path_up [$inst findITerm $pin]] masters root
        puts $out [format "path\t%s\t%s\t%s\t%s" [plain_name $inst] $pin [expr {$masters eq "" ? "-" : $masters}] $root]
      }
      puts $out [format "chain\t%s\t%s" [plain_name $inst] [pool_chain_down [$inst findITerm QN]]]
    }
  }

  # list the registers' data pins
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[pool_is_spare $inst] || [$inst getPlacementStatus] eq "NONE"} continue
    if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {SE SI} || $net eq "NULL"} continue
      set name [string map {\\ ""} [$net getName]]
      puts $out [format "term\t%s\t%s\t%s" [plain_name $inst] [$mterm getName] $name]
      dict set nets $name [list $net 0]
    }
  }

  # add the nets that keep a name of the design
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [string map {\\ ""} [$net getName]]
    if {[llength [$net getBTerms]] || [string first / $name] >= 0} { dict set nets $name [list $net 1] }
  }

  # place each net at the centre of its cell pins
  dict for {name entry} $nets {
    lassign $entry net named
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getPlacementStatus] eq "NONE"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} continue
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
    if {!$count} continue
    puts $out [format "net\t%s\t%d\t%d\t%.3f\t%.3f" $name $named $count [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
  }
  close $out
  puts "pool: wrote $file"
}
