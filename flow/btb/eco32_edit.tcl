# Lubango-BTB release 3.2 edit on release 3.1's database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco32_config.tcl]
set base_dir $::env(BASE_DIR)
read_corners
read_db $base_dir/downsize.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "eco32: FAIL $message"
  exit 1
}

# Check the start
# Write the loaded database's DEF and netlist as the finish stage does,
# and stop unless both equal release 3.1's recorded digests.
write_def $build_dir/start.def
write_verilog $build_dir/start.v
set def_digest [lindex [exec sha256sum $build_dir/start.def] 0]
set netlist_digest [lindex [exec sha256sum $build_dir/start.v] 0]
file delete $build_dir/start.def $build_dir/start.v
set start_report [open $build_dir/eco32_start.rpt w]
puts $start_report "start    $base_dir/downsize.odb"
puts $start_report "DEF      $def_digest (recorded $eco_start_def_sha256)"
puts $start_report "netlist  $netlist_digest (recorded $eco_start_netlist_sha256)"
close $start_report
if {$def_digest ne $eco_start_def_sha256} { fail "the start's DEF is $def_digest, not release 3.1's" }
if {$netlist_digest ne $eco_start_netlist_sha256} { fail "the start's netlist is $netlist_digest, not release 3.1's" }
puts "eco32: the start is release 3.1's final database"

# Time the start
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $clock_route_layers
estimate_parasitics -placement
read_modes
read_extraction $build_dir/eco32_start.spef

# ---------------------------------------------------------------------------
# Netlist queries

set inst_names [dict create]
foreach inst [$block getInsts] { dict set inst_names [plain_name $inst] $inst }

proc find_registers {pattern count} {
  set found {}
  dict for {name inst} $::inst_names {
    if {[string match $pattern $name]} { lappend found $inst }
  }
  if {[llength $found] != $count} { fail "[llength $found] registers match $pattern, not $count" }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[plain_name $inst]/$pin is open" }
  return [$iterm getNet]
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { fail "[$net getName] has no driving cell" }
  return [$driver getInst]
}

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc is_sequential {inst} { regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName] }

# nets in the combinational fanin of a net, up to a depth in cells
proc fanin_nets {net depth} {
  set seen [dict create]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      set driver [$item getFirstOutput]
      if {$driver eq "NULL" || [is_sequential [$driver getInst]]} continue
      foreach input [signal_inputs [$driver getInst]] {
        if {![dict exists $seen [$input getName]]} {
          dict set seen [$input getName] 1
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $seen
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc place_text {inst} { format "%.2f %.2f" {*}[centre [list $inst]] }

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

# ---------------------------------------------------------------------------
# Find the taps

set taps [dict create]
set tap_notes {}
proc tap {role net note} {
  dict set ::taps $role $net
  lappend ::tap_notes [list $role [$net getName] [[driver_inst $net] getName] $note]
}

# hold term: the one net that the D logic of every CONTROL flop shares
set controls [find_registers $eco_control_pattern 3]
set shared {}
foreach control $controls {
  set names [lmap net [signal_inputs [driver_inst [pin_net $control D]]] { $net getName }]
  if {![llength $shared]} { set shared [lsort -unique $names] } else {
    set shared [lmap name $shared { expr {$name in $names ? $name : [continue]} }]
  }
}
if {[llength $shared] != 1} { fail "the CONTROL flops' D logic shares [llength $shared] nets ($shared), not one" }
set hold_n [$block findNet [lindex $shared 0]]
tap hold_n $hold_n "high on the core reset or a CONTROL write, shared by the D logic of [join [lmap c $controls { plain_name $c }] {, }]"

# read decode: the input of the write decode's gate that selects CONTROL into the read data
set read_cones {}
foreach register [find_registers $eco_rdata_neighbours 3] {
  lappend read_cones [fanin_nets [pin_net $register D] $eco_read_depth]
}
set write_n ""
set address_n ""
foreach candidate [signal_inputs [driver_inst $hold_n]] {
  set inputs [signal_inputs [driver_inst $candidate]]
  set in_reads [lmap input $inputs {
    set everywhere 1
    foreach cone $read_cones { if {![dict exists $cone [$input getName]]} { set everywhere 0 } }
    expr {$everywhere ? $input : [continue]}
  }]
  if {[llength $in_reads] == 1} {
    if {$write_n ne ""} { fail "two inputs of [[driver_inst $hold_n] getName] decode the CONTROL address" }
    set write_n $candidate
    set address_n [lindex $in_reads 0]
  }
}
if {$write_n eq ""} { fail "no input of [[driver_inst $hold_n] getName] decodes the CONTROL address" }
tap write_n $write_n "low on a CONTROL write, an input of [[driver_inst $hold_n] getName]"
tap address_n $address_n "low at the CONTROL address, in the read data's fanin of bits 0 to 2"

# write data, read data, pair flag
set wdata [find_registers $eco_wdata_register 1]
tap wdata_n [pin_net $wdata QN] "QN of [plain_name $wdata]"
set rdata [find_registers $eco_rdata_register 1]
tap rdata_d [pin_net $rdata D] "D of [plain_name $rdata]"
set pair [find_registers $eco_pair_register 1]
tap pair_n [pin_net $pair QN] "QN of [plain_name $pair], high without a pair"

# Request valid
# Follow QN of the update unit's request register through inverters and
# buffers, scan inputs aside, to the first net of true polarity on each
# branch. All logic loads must lie behind one such net.
set valid_register [find_registers $eco_valid_register 1]
set roots {}
set front [list [list [pin_net $valid_register QN] 0]]
while {[llength $front]} {
  lassign [lindex $front 0] net true
  set front [lrange $front 1 end]
  if {$true} { lappend roots $net; continue }
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[regexp {^INV} $master]} {
      lappend front [list [pin_net $inst Y] 1]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend front [list [pin_net $inst Y] 0]
    } else {
      fail "[plain_name $inst]/[[$iterm getMTerm] getName] reads the request valid inverted"
    }
  }
}
if {[llength $roots] != 1} { fail "the request valid has [llength $roots] true nets after its register, not one" }
set valid [lindex $roots 0]
set valid_loads [load_iterms $valid]
tap valid $valid "the request valid, [llength $valid_loads] loads: [join [lmap it $valid_loads { format %s/%s [[$it getInst] getName] [[$it getMTerm] getName] }] {, }]"

# ---------------------------------------------------------------------------
# Slack before the edit

proc worst_slack_text {side scene arguments} {
  if {[catch { with_output_to_variable text { report_checks -path_delay $side -scenes $scene {*}$arguments -format end -digits 1 } }]} {
    return "-"
  }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[\d.]+)\s+\(?(MET|VIOLATED)\)?\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  expr {$worst eq "" ? "-" : $worst}
}

proc slack_table {file title} {
  set report [open $file w]
  puts $report $title
  puts $report [format "%-10s %-28s %12s %12s" role net "setup SS" "hold FF"]
  foreach role [dict keys $::taps] {
    set net [dict get $::taps $role]
    set through [list -through [get_nets [$net getName]]]
    puts $report [format "%-10s %-28s %12s %12s" $role [$net getName] \
      [worst_slack_text max slow $through] [worst_slack_text min fast $through]]
  }
  close $report
}

slack_table $build_dir/eco32_before.rpt "slack through each tap on release 3.1's extraction, ps"
report_checks -path_delay max -scenes slow -through [get_nets [$valid getName]] -group_path_count 3 -digits 1 \
  -fields {capacitance fanout net} > $build_dir/eco32_before_valid.rpt
report_checks -path_delay min -scenes fast -to [get_pins -of_objects [get_cells [$rdata getName]] -filter "name == D"] \
  -digits 1 > $build_dir/eco32_before_rdata_hold.rpt
foreach side {max min} {
  foreach scene {slow fast} {
    puts "eco32: start [expr {$side eq "max" ? "setup" : "hold"}] $scene WNS [format %.1f [sta::worst_slack -$side -scene $scene]]"
  }
}

# ---------------------------------------------------------------------------
# Choose the spares

proc spare_kind {inst} {
  if {![regexp "^${::spare_prefix}_\[a-z\]+_\[0-9\]+_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> kind]} { return "" }
  return $kind
}

# A spare is free while every input sits on a tie cell's net and, for
# logic, the output drives nothing.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set direction [[$iterm getMTerm] getIoType]
    set pin [[$iterm getMTerm] getName]
    if {[spare_kind $inst] eq "sdfh"} {
      if {$pin eq "D" && ($net eq "NULL" || ![regexp {^TIE} [[[driver_inst $net] getMaster] getName]])} { return 0 }
      continue
    }
    if {$direction eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [load_iterms $net]]} { return 0 }
    } elseif {$net eq "NULL" || ![regexp {^TIE} [[[driver_inst $net] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set spares_by_kind [dict create]
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind ne ""} { dict lappend spares_by_kind $kind $inst }
}

set chosen [dict create]
proc choose {role kind near} {
  lassign [centre $near] x y
  set best ""
  foreach inst [dict get $::spares_by_kind $kind] {
    if {$inst in [dict values $::chosen] || ![is_free $inst]} continue
    lassign [centre [list $inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no free spare of kind $kind for $role" }
  dict set ::chosen $role $best
  lappend ::choice_notes [list $role $kind [$best getName] [format "%.2f %.2f" $x $y] [place_text $best] [format %.1f $best_distance]]
  return $best
}

set choice_notes {}
set driver_of_role [dict create]
foreach role [dict keys $taps] { dict set driver_of_role $role [driver_inst [dict get $taps $role]] }
choose bit sdfh $controls
choose next oai22 [list [dict get $chosen bit] [dict get $driver_of_role write_n] [dict get $driver_of_role hold_n] [dict get $driver_of_role wdata_n]]
choose read nor2 [list [dict get $chosen bit] [dict get $driver_of_role address_n]]
choose readback ao21 [list [dict get $chosen read] $rdata [dict get $driver_of_role rdata_d]]
choose link buf [list [dict get $chosen bit]]
choose request oa21 [lmap it $valid_loads { $it getInst }]

# ---------------------------------------------------------------------------
# Rewire the spares

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_flag
  }
  $iterm connect $net
  if {[$iterm getNet] ne $net} { fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] did not take [$net getName]" }
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "could not create net $name" }
  return $net
}

global_route -start_incremental

# nets that the spares make
set bit_spare [dict get $chosen bit]
dict set taps bit_n [pin_net $bit_spare QN]
foreach role {next read readback link request} {
  set net [new_net eco32_$role]
  set spare [dict get $chosen $role]
  $spare setDoNotTouch 0
  move_pin [$spare findITerm Y] $net
  dict set taps $role $net
}

# inputs, from their ties to the signals
foreach {role kind pins} $eco_spares {
  set spare [dict get $chosen $role]
  $spare setDoNotTouch 0
  foreach {pin signal} $pins { move_pin [$spare findITerm $pin] [dict get $taps $signal] }
}

# the request valid's loads and the read data's D onto the spares' outputs
foreach iterm $valid_loads { move_pin $iterm [dict get $taps request] }
move_pin [$rdata findITerm D] [dict get $taps readback]

# keep the used logic spares off every later repair
foreach role {next read readback link request} { [dict get $chosen $role] setDoNotTouch 1 }

# route the changed nets again from scratch
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build_dir/eco32_congestion.rpt

# ---------------------------------------------------------------------------
# Report the mapping

set mapping [open $build_dir/eco32_mapping.rpt w]
puts $mapping "taps on release 3.1's final netlist"
foreach note $tap_notes { puts $mapping [format "  %-10s %-22s driver %-34s %s" {*}$note] }
puts $mapping "spares chosen, the nearest free one of each kind to its taps' centre (um)"
puts $mapping [format "  %-10s %-6s %-30s %-16s %-16s %s" role kind spare centre place distance]
foreach note $choice_notes { puts $mapping [format "  %-10s %-6s %-30s %-16s %-16s %s" {*}$note] }
puts $mapping "connections"
foreach {role kind pins} $eco_spares {
  set spare [dict get $chosen $role]
  set line [lmap iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    format "%s=%s" [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }]
  puts $mapping [format "  %-10s %-30s %s" $role [$spare getName] [join $line " "]]
}
puts $mapping "nets changed, routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $mapping "  $name" }
close $mapping

set net_list [open $build_dir/eco32_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $net_list $name }
close $net_list
set spare_list [open $build_dir/eco32_spares.txt w]
foreach spare [dict values $chosen] { puts $spare_list [$spare getName] }
close $spare_list

# Check the new paths on estimates
# The changed nets have no wires yet, so every net is timed on placement
# estimates here, the released read-data path beside the new one.
estimate_parasitics -placement
slack_table $build_dir/eco32_edit.rpt "slack through each tap after the edit, on placement estimates, ps"
report_checks -path_delay min -scenes {fast shift_fast} -to [get_pins -of_objects [get_cells [$rdata getName]] -filter "name == D"] \
  -digits 1 > $build_dir/eco32_edit_rdata_hold.rpt
report_checks -path_delay min -scenes fast -to [get_pins -of_objects [get_cells [$bit_spare getName]] -filter "name == D"] \
  -digits 1 > $build_dir/eco32_edit_bit_hold.rpt
report_checks -path_delay max -scenes slow -through [get_nets eco32_request] -digits 1 \
  -fields {capacitance fanout net} > $build_dir/eco32_edit_request.rpt
slack_summary eco32_edit $build_dir/eco32_edit_summary.rpt

save_stage eco32_edit
