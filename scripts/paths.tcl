# Lubango-BTB known-risk paths

source flow/btb/config.tcl
set corner $::env(CORNER)
if {$corner ni {slow fast}} { puts "paths: FAIL no report for corner $corner"; exit 1 }
set report_file $::env(REPORT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

set report [open $report_file w]
proc say {line} {
  puts "paths: $line"
  puts $::report $line
}
proc fail {message} {
  say "FAIL  $message"
  close $::report
  exit 1
}

# Stop on a missing SPEF rather than fall back to placement estimates,
# because these figures stand for the routed wires. A placed design is
# timed on estimates only when PARASITICS asks for them.
set estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {!$estimate && ($spef eq "" || ![file readable $spef])} { fail "no extracted parasitics: SPEF is unset or unreadable" }

# load one corner, as the sign-off times it
if {[catch {
  define_corners $corner
  foreach file [corner_libs $corner] { read_liberty $file }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  read_def $::env(DEF)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$estimate} {
    read_sdc $::env(FUNC_SDC)
    estimate_parasitics -placement
    set spef "placement estimates, ideal clocks"
  } else {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
  }
} message]} { fail "loading the design: $message" }
say "mode func, corner $corner, design $::env(DEF), parasitics $spef"

# look up names, instances and places
proc names {objects} { lmap object $objects { get_full_name $object } }
proc need {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {![llength $found]} { fail "no $kind match $pattern" }
  say [format "found %5d %-5s %s" [llength $found] $kind $pattern]
  return $found
}
proc instances_of {pins} {
  set found {}
  foreach pin $pins {
    if {![$pin is_top_level_port]} { dict set found [get_full_name [$pin instance]] 1 }
  }
  return [dict keys $found]
}
proc place_of {name} {
  if {[catch {
    set block [ord::get_db_block]
    set instance [$block findInst $name]
  }] || $instance eq "NULL"} { return {} }
  set box [$instance getBBox]
  set unit [$block getDefUnits]
  list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]
}

# Read the worst path of one report_checks call from its text. Wire delay
# is the increment at every cell input pin and output port, cell delay the
# increment at every output pin, and the data path starts at the start
# point's own line.
proc worst_path {label arguments} {
  if {[catch { with_output_to_variable text { report_checks -path_delay max {*}$arguments -format full -fields {input_pins} -digits 1 } } message]} {
    fail "$label: $message"
  }
  set paths {}
  set path {}
  set in_data 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [dict create start $start lines {} group ""]
      set in_data 1
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group [string trim $group]
    } elseif {$in_data && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time edge pin cell]} {
      dict lappend path lines [list $delay $time $pin $cell]
    } elseif {$in_data && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
      dict set path arrival $arrival
      set in_data 0
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set path slack $slack
      lappend paths $path
    }
  }
  if {![llength $paths]} { fail "$label matches no timed path" }
  set worst [lindex [lsort -real -index 1 [lmap path $paths { list $path [dict get $path slack] }]] 0 0]

  set lines [dict get $worst lines]
  set first [lindex $lines 0]
  dict set worst end_pin [lindex $lines end 2]
  set start_time [lindex $first 1]
  set wire 0.0
  set cell_delay 0.0
  set depth 0
  set longest {0.0 ""}
  set sram 0
  set hold_count 0
  set hold_delay 0.0
  foreach entry [lrange $lines 1 end] {
    lassign $entry delay time pin cell
    if {[string match fakeram* $cell]} { set sram 1 }
    if {[regexp {^hold\d+/} $pin] && [string match */Y $pin]} {
      incr hold_count
      set hold_delay [expr {$hold_delay + $delay}]
    }
    if {$cell eq "out" || $cell eq "in"} {
      set direction [expr {$cell eq "out" ? "input" : "output"}]
    } else {
      set direction [get_property [get_pins $pin] direction]
    }
    if {$direction eq "input"} {
      set wire [expr {$wire + $delay}]
      if {$delay > [lindex $longest 0]} { set longest [list $delay $pin] }
    } else {
      set cell_delay [expr {$cell_delay + $delay}]
      incr depth
    }
  }
  if {[string match fakeram* [lindex $first 3]]} { set sram 1 }
  # skip the launch arc of a register or SRAM
  if {[lindex $first 3] ne "in"} { incr depth -1 }
  set data [expr {[dict get $worst arrival] - $start_time}]
  if {abs($cell_delay + $wire - $data) > 0.05 * [llength $lines] + 0.1} {
    fail "$label: cell and wire delays ($cell_delay + $wire ps) do not add up to the data path ($data ps)"
  }
  dict set worst depth $depth
  dict set worst data $data
  dict set worst wire $wire
  dict set worst share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  dict set worst longest $longest
  dict set worst sram $sram
  dict set worst hold [list $hold_count $hold_delay]
  dict set worst arguments $arguments
  return $worst
}

proc endpoint_instance {path} {
  set pin [dict get $path end_pin]
  if {[llength [get_ports -quiet $pin]]} { return $pin }
  get_full_name [[get_pins $pin] instance]
}

if {$corner eq "slow"} {
  # find FA and the level-0 tags
  set fa [need cells u_fa/fa*]
  set tag_registers [need cells u_l0/entry*.tag*]
  set tag_outputs [get_pins -of_objects $tag_registers -filter "direction == output"]

  # Take the outputs of the cells within two stages of a level-0 tag as the
  # compare. An FA path through one of them meets a tag there, which leaves
  # out the sequential and redirect paths into FA.
  set tag_names [dict create {*}[concat {*}[lmap name [names $tag_registers] { list $name 1 }]]]
  set compare {}
  foreach pin [get_fanout -from $tag_outputs -levels 2] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    if {[dict exists $tag_names [get_full_name [$pin instance]]]} continue
    lappend compare $pin
  }
  if {![llength $compare]} { fail "the level-0 tags reach no compare cell" }
  say "level-0 compare: [llength $compare] cell outputs within two stages of [llength $tag_registers] tag registers"

  # find the macro pins
  set copy_a_address [need pins u_l1/u_copy_a_way*/u_ram/addr_in*]
  set copy_a_read [need pins u_l1/u_copy_a_way*/u_ram/rd_out*]
  set copy_b_address [need pins u_l1/u_copy_b_way*/u_ram/addr_in*]
  set l2_address [need pins u_l2/u_bank*_way*/u_ram/addr_in*]
  set l2_read [need pins u_l2/u_bank*_way*/u_ram/rd_out*]

  # find the ports
  set redirect_ports [need ports fe_redirect_*]
  set fetch_ports [concat [need ports fe_blk0_*] [need ports fe_blk1_*]]
  set update_ports [lmap port [need ports up_*] { if {[get_property $port direction] eq "input"} { set port } else continue }]
  set register_data [all_registers -edge_triggered -data_pins]

  # Time the fe_blk ports from their own launch registers. The pair register
  # drives them and FA has no path to them.
  set fetch_launch [get_cells [instances_of [get_fanin -to $fetch_ports -startpoints_only]]]
  if {![llength $fetch_launch]} { fail "no register launches the fe_blk ports" }
  set fa_names [names $fa]
  set fa_launch [lmap name [names $fetch_launch] { if {$name in $fa_names} { set name } else continue }]
  say "fe_blk ports: [llength $fetch_launch] launch registers, [llength $fa_launch] of them FA"

  # Split the level-2 address at the bank address register, which FA loads
  # and which drives the macros.
  set fa_reach [instances_of [get_fanout -from [get_pins -of_objects $fa -filter "direction == output"] -endpoints_only]]
  set l2_row [lmap name [instances_of [get_fanin -to $l2_address -startpoints_only]] { if {$name in $fa_reach} { set name } else continue }]
  if {![llength $l2_row]} { fail "FA loads no register that drives a level-2 address pin" }
  set l2_row [get_cells $l2_row]
  say "level-2 bank address register: [llength $l2_row] flops loaded by FA"

  # find R1, loaded by the copy-A read
  set r1 [get_cells [instances_of [get_fanout -from $copy_a_read -endpoints_only]]]
  set r1_names [names $r1]
  set r1_drivers [lmap name [instances_of [get_fanin -to $copy_b_address -startpoints_only]] { if {$name in $r1_names} { set name } else continue }]
  if {![llength $r1_drivers]} { fail "no register lies between the copy-A read and the copy-B address" }
  say "R1: [llength $r1] flops loaded by the copy-A read, [llength $r1_drivers] of them drive the copy-B address"

  # find the way-select registers
  set way_select {}
  foreach bank {0 1 2 3} {
    set lower [names [get_fanout -from [get_pins "u_l2/u_bank${bank}_way0/u_ram/rd_out* u_l2/u_bank${bank}_way1/u_ram/rd_out*"] -endpoints_only]]
    foreach pin [get_fanout -from [get_pins "u_l2/u_bank${bank}_way2/u_ram/rd_out* u_l2/u_bank${bank}_way3/u_ram/rd_out*"] -endpoints_only] {
      if {[$pin is_top_level_port] || [get_property [$pin instance] is_macro]} continue
      if {[get_full_name $pin] in $lower} { lappend way_select $pin }
    }
  }
  if {![llength $way_select]} { fail "no register is loaded by both halves of a level-2 bank" }
  say "way select: [llength $way_select] register pins loaded by ways 0 or 1 and by ways 2 or 3 of a bank"

  # find the event counters
  set counters [need cells u_regs/counter*]

  # name the classes
  set reg_clock [get_clocks reg_clk]
  set core_clock [get_clocks clk]
  set classes [list \
    "next-address loop" [list -from $fa -through $compare -to $fa] \
    "late redirect" [list -from $redirect_ports -to $fa] \
    "pair register to fe_ outputs" [list -from $fetch_launch -to $fetch_ports] \
    "FA to copy-A address" [list -from $fa -to $copy_a_address] \
    "FA to level-2 bank address register" [list -from $fa -to $l2_row] \
    "bank address register to level-2 address" [list -from $l2_row -to $l2_address] \
    "copy-A read to R1" [list -from $copy_a_read -to $r1] \
    "R1 to copy-B address" [list -from $r1 -to $copy_b_address] \
    "level-2 way select" [list -from $l2_read -to $way_select] \
    "event counter increment" [list -from $counters -to $counters] \
    "up_ input capture" [list -from $update_ports -to $register_data] \
    "register-port crossing, reg_clk to clk" [list -from $reg_clock -to $core_clock] \
    "register-port crossing, clk to reg_clk" [list -from $core_clock -to $reg_clock] \
  ]

  # time every class
  set results {}
  foreach {label arguments} $classes {
    set path [worst_path $label $arguments]
    if {[string match register-port* $label] && [dict get $path group] ne "path delay"} {
      fail "$label is timed in group [dict get $path group], not by its set_max_delay"
    }
    say [format "%-42s %7.1f ps  %s -> %s" $label [dict get $path slack] [dict get $path start] [dict get $path end]]
    lappend results $label $path
  }

  # print the class table
  say ""
  say "Worst setup path of each class, slow corner, ps. Depth counts the cells"
  say "between launch and capture. Wire is the sum of the increments at cell"
  say "inputs and output ports, as a share of the data path from the start point."
  say "SRAM paths are estimates, because the macros have a typical view only."
  say ""
  say [format "%-42s %8s %6s %8s %8s %6s  %-8s" class slack depth arrival data wire% SRAM]
  foreach {label path} $results {
    say [format "%-42s %8.1f %6d %8.1f %8.1f %6.1f  %-8s" $label [dict get $path slack] [dict get $path depth] \
      [dict get $path arrival] [dict get $path data] [dict get $path share] [expr {[dict get $path sram] ? "estimate" : "no"}]]
  }

  # print the ends, wires and span
  say ""
  foreach {label path} $results {
    say "$label"
    say "  start    [dict get $path start]"
    say "  end      [dict get $path end_pin]"
    lassign [dict get $path longest] delay pin
    say [format "  longest wire %.1f ps into %s" $delay $pin]
    say [format "  hold buffers %d, %.1f ps" {*}[dict get $path hold]]
    set from [place_of [dict get $path start]]
    set to [place_of [endpoint_instance $path]]
    if {[llength $from] && [llength $to]} {
      say [format "  span     %.1f um (%.1f, %.1f) to (%.1f, %.1f)" \
        [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}] {*}$from {*}$to]
    }
  }

  # split the way select by register group
  say ""
  say "level-2 way select, worst slack per register group"
  set groups {}
  foreach pin $way_select {
    regsub -all {\[\d+\]} [regsub {\$.*$} [get_full_name [$pin instance]] {}] {[*]} group
    dict lappend groups $group $pin
  }
  foreach group [lsort [dict keys $groups]] {
    set path [worst_path "way select to $group" [list -from $l2_read -to [dict get $groups $group]]]
    say [format "  %-32s %7.1f ps  from %s" $group [dict get $path slack] [dict get $path start]]
  }

  # append the full paths
  foreach {label path} $results {
    say ""
    say "== $label"
    with_output_to_variable text {
      report_checks -path_delay max {*}[dict get $path arguments] -format full_clock -fields {input_pins fanout capacitance slew} -digits 1
    }
    puts $report $text
  }
}

if {$corner eq "fast"} {
  # list the five worst hold paths
  with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full -digits 1 }
  set holds {}
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} { lappend holds [list $slack $start $end] }
  }
  if {![llength $holds]} { fail "no hold path is timed" }
  say ""
  say "Five worst hold paths, fast corner, ps"
  say [format "%8s  %-44s %s" slack start end]
  foreach hold [lrange [lsort -real -index 0 $holds] 0 4] {
    say [format "%8.1f  %-44s %s" {*}$hold]
  }

  # count the repair's holdN buffers
  set buffers {}
  foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} { lappend buffers $cell }
  }
  if {![llength $buffers]} { fail "no hold buffer (holdN) in the design" }
  set area 0.0
  set masters {}
  foreach cell $buffers {
    set area [expr {$area + [get_property $cell area]}]
    dict incr masters [get_property $cell ref_name]
  }
  say ""
  say [format "hold buffers: %d, %.1f um2" [llength $buffers] $area]
  foreach master [lsort [dict keys $masters]] {
    say [format "  %-22s %5d" $master [dict get $masters $master]]
  }
}

close $report
exit 0
