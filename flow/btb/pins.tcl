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

# Every signal pin keeps the edge, layer and order along its edge that the
# reference abstract gives it. Pins on the north and south edges keep their
# distance from the die's centre line, over the level-1 pair at the middle of
# the band; pins on the west and east edges keep their distance from the
# north edge. Each shift is a whole number of the edge layer's track pitch,
# so every pin stays on a track; with the reference's own die both are zero.
if {$pin_reference ne ""} {
  set lef [open $pin_reference]
  set text [read $lef]
  close $lef
  if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> reference_width reference_height]} {
    error "pins: $pin_reference gives no SIZE"
  }
  set step_x [dict get $pin_track_pitch $pin_layer_vertical]
  set step_y [dict get $pin_track_pitch $pin_layer_horizontal]
  set shift_x [expr {round(($die_width - $reference_width) / 2 / $step_x) * $step_x}]
  set shift_y [expr {round(($die_height - $reference_height) / $step_y) * $step_y}]
  set count 0
  set edges [dict create north 0 south 0 west 0 east 0]
  foreach {all name layer x0 y0 x1 y1} [regexp -all -inline \
      {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text] {
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $pin_reference is not a port" }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$reference_width - $x}]] \
      [list south $y] [list north [expr {$reference_height - $y}]]]] 0 0]
    switch $edge {
      north { set x [expr {$x + $shift_x}]; set y [expr {$die_height - ($reference_height - $y)}] }
      south { set x [expr {$x + $shift_x}] }
      west  { set y [expr {$y + $shift_y}] }
      east  { set x [expr {$die_width - ($reference_width - $x)}]; set y [expr {$y + $shift_y}] }
    }
    if {$x < $pin_corner_keepout - 1e-6 && $edge in {north south} ||
        $x > $die_width - $pin_corner_keepout + 1e-6 && $edge in {north south} ||
        $y < $pin_corner_keepout - 1e-6 && $edge in {west east} ||
        $y > $die_height - $pin_corner_keepout + 1e-6 && $edge in {west east}} {
      error [format "pins: %s lands at (%.3f, %.3f), inside the %.1f um corner keep-out" $name $x $y $pin_corner_keepout]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict incr edges $edge
    incr count
  }
  if {$count != [llength $placed]} { error "pins: $count pins in $pin_reference, [llength $placed] signal ports" }
  puts [format "pins: %d pins placed from %s, north and south shifted %.3f um, west and east %.3f um (%s)" \
    $count $pin_reference $shift_x $shift_y $edges]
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
