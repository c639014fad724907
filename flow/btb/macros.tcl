# Lubango-BTB macro band

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_um {value} { expr {$value / double($::dbu)} }
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# find the macros by master and name, and hold them to the memory plan
set found {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set shape [[$inst getMaster] getName]
  if {$shape ni $macro_shapes} { error "macros: [$inst getName] is a $shape, which the memory plan does not use" }
}
set planned [concat {*}[concat {*}$band_order]]
if {[llength $macros] != [llength $planned]} {
  error "macros: the netlist holds [llength $macros] macros, the band plans [llength $planned]"
}
foreach name $planned {
  set matches {}
  foreach inst $macros {
    set plain [plain_name $inst]
    if {$plain eq $name || [string match $name/* $plain]} { lappend matches $inst }
  }
  if {[llength $matches] != 1} { error "macros: [llength $matches] macros match $name" }
  dict set found $name [lindex $matches 0]
}

# a column is one macro or a stack of them, its size from the masters
proc column_gap {names} {
  expr {[string match u_l2/* [lindex $names 0]] ? $::level2_stack_gap : $::stack_gap}
}
proc column_size {names} {
  set width 0.0
  set height 0.0
  foreach name $names {
    set master [[dict get $::found $name] getMaster]
    set width [expr {max($width, [to_um [$master getWidth]])}]
    set height [expr {$height + [to_um [$master getHeight]]}]
  }
  set height [expr {$height + ([llength $names] - 1) * [column_gap $names]}]
  list $width $height
}
set macro_width 0.0
set column_height 0.0
foreach pair $band_order {
  foreach column $pair {
    lassign [column_size $column] width height
    set macro_width [expr {$macro_width + $width}]
    set column_height [expr {max($column_height, $height)}]
  }
}
if {abs($column_height - $band_height) > 0.01} {
  error "macros: the columns are $column_height um tall, the band is planned at $band_height"
}

# channel width from the core width
set core [$block getCoreArea]
set core_x [to_um [$core xMin]]
set core_y [to_um [$core yMin]]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set channels [llength $band_order]
set channel [expr {min($channel_max, ($core_width - 2 * $side_min - $macro_width) / $channels)}]
if {$channel < $channel_min} {
  error [format "macros: the band does not fit. %d channels of %.1f um and %.2f um of macros need %.2f um with %.1f um at each side, and the core is %.2f um wide" \
    $channels $channel_min $macro_width [expr {$macro_width + $channels * $channel_min + 2 * $side_min}] $side_min $core_width]
}
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel [expr {floor($channel / $site_width) * $site_width}]

# columns from west to east, each on the site grid
proc band_columns {x channel} {
  set columns {}
  foreach pair $::band_order {
    lassign $pair left right
    lappend columns $left $x MY
    set x [snap [expr {$x + [lindex [column_size $left] 0] + $channel}] $::site_width]
    lappend columns $right $x R0
    set x [snap [expr {$x + [lindex [column_size $right] 0] + $::back_gap}] $::site_width]
  }
  list $columns $x
}

# narrow the channel by a site while snapping pushes the band past the core
while {[lindex [band_columns 0.0 $channel] 1] > $core_width + 1e-6} {
  set channel [expr {$channel - $site_width}]
}
if {$channel < $channel_min - 1e-6} {
  error [format "macros: the band does not fit the %.2f um core at %.1f um channels" $core_width $channel_min]
}
set band_width [lindex [band_columns 0.0 $channel] 1]

# band position: centred across, and the south band as deep as the
# settings give, on a grid of whole rows and M4 tracks
set track_step 2.16
set band_x [expr {$core_x + floor(($core_width - $band_width) / 2 / $site_width) * $site_width}]
if {abs($south_depth / $track_step - round($south_depth / $track_step)) > 1e-6} {
  error "macros: the south band's depth $south_depth um is off the $track_step um grid"
}
if {$south_depth + $band_height > $core_height} {
  error "macros: a south band of $south_depth um leaves no room north of the band"
}
set band_y [expr {$core_y + $south_depth}]

# place each pair, its left column mirrored so that both face the channel
proc place_column {names x y orient} {
  if {[string match u_l2/* [lindex $names 0]]} { set y [expr {$y - $::level2_stack_drop}] }
  foreach name [lreverse $names] {
    set inst [dict get $::found $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [to_um [[$inst getMaster] getHeight]] + [column_gap $names]}]
  }
}
lassign [band_columns $band_x $channel] columns band_right
foreach {names x orient} $columns {
  place_column $names $x $band_y $orient
}

# halo and placement blockage on every macro
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach name $planned {
  set inst [dict get $found $name]
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  lassign [inst_box $inst] x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# report the band
set north [expr {$core_y + $core_height - $band_y - $band_height}]
set south [expr {$band_y - $core_y}]
set report [open $build_dir/macros.rpt w]
foreach {label value} [list \
  "core, um" [format "%.3f x %.3f" $core_width $core_height] \
  "macro columns, um" [format %.2f $macro_width] \
  "channel, um" [format %.3f $channel] \
  "band, um" [format "%.3f x %.3f from (%.3f, %.3f)" [expr {$band_right - $band_x}] $band_height $band_x $band_y] \
  "side margins, um" [format "%.3f west, %.3f east" [expr {$band_x - $core_x}] [expr {$core_x + $core_width - $band_right}]] \
  "north band depth, um" [format %.3f $north] \
  "south band depth, um" [format %.3f $south]] {
  puts [format "macros: %-22s %s" $label $value]
  puts $report [format "%-22s %s" $label $value]
}
foreach name $planned {
  set inst [dict get $found $name]
  set line [format "%-22s %-16s %-3s %s" $name [[$inst getMaster] getName] [$inst getOrient] [lmap v [inst_box $inst] { format %.3f $v }]]
  puts "macros: $line"
  puts $report $line
}
close $report

save_stage macros
