# Lubango-BTB pins

source [file join [file dirname [info script]] common.tcl]
load_stage macros

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ports by interface
proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}
set north_ports [concat [ports_like fe_*] clk rst_n]
set south_ports [ports_like up_*]
set west_ports [concat [ports_like rp_*] reg_clk reg_rst_n]
set east_ports [ports_like scan_*]
set placed [concat $north_ports $south_ports $west_ports $east_ports]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pins: port [$bterm getName] has no edge" }
}

# Release 2.0 drops into release 1.1's floorplan, so every signal pin goes
# exactly where 1.1's abstract has it, on the same layer.
if {$pin_reference ne ""} {
  set lef [open $pin_reference]
  set text [read $lef]
  close $lef
  set count 0
  foreach {all name layer x0 y0 x1 y1} [regexp -all -inline \
      {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text] {
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $pin_reference is not a port" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr count
  }
  if {$count != [llength $placed]} { error "pins: $count pins in $pin_reference, [llength $placed] signal ports" }
  puts "pins: $count pins placed as in $pin_reference"
} else {

  # fetch pins over the level-1 pair, the column under FA
  set level1 {}
  foreach inst [$block getInsts] {
    if {[string match u_l1/* [plain_name $inst]] && [[$inst getMaster] isBlock]} { lappend level1 {*}[inst_box $inst] }
  }
  set fetch_centre [expr {([tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $level1 { set x0 }]] +
                           [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $level1 { set x1 }]]) / 2}]
  set fetch_half [expr {min($die_width / 2 - $pin_corner_keepout, $fetch_pin_share * $die_width / 2)}]
  set fetch_left [expr {max($pin_corner_keepout, $fetch_centre - $fetch_half)}]
  set fetch_right [expr {min($die_width - $pin_corner_keepout, $fetch_centre + $fetch_half)}]

  # register port and scan pins beside the north band
  set band_top [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $level1 { set y1 }]]
  set register_low [expr {max($pin_corner_keepout, $band_top - $side_pin_reach)}]

  # edge constraints
  set_io_pin_constraint -pin_names $north_ports -region [format "top:%.3f-%.3f" $fetch_left $fetch_right]
  set update_margin [expr {(1 - $update_pin_share) * $die_width / 2}]
  set_io_pin_constraint -pin_names $south_ports \
    -region [format "bottom:%.3f-%.3f" $update_margin [expr {$die_width - $update_margin}]]
  set_io_pin_constraint -pin_names $west_ports \
    -region [format "left:%.3f-%.3f" $register_low [expr {$die_height - $pin_corner_keepout}]]
  set_io_pin_constraint -pin_names $east_ports \
    -region [format "right:%.3f-%.3f" $register_low [expr {$die_height - $pin_corner_keepout}]]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

  puts [format "pins: north %d from %.1f to %.1f um, south %d, west %d from %.1f um up, east %d" \
    [llength $north_ports] $fetch_left $fetch_right [llength $south_ports] [llength $west_ports] $register_low [llength $east_ports]]
}

save_stage pins
