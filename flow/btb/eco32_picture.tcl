# Lubango-BTB release 3.2 picture

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# read the used spares and the changed nets
proc read_names {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend names $line }
  }
  close $file
  return $names
}
set spares [read_names $::env(ECO_SPARES)]
set eco_nets [read_names $::env(ECO_NETS)]
foreach name $spares {
  if {[$block findInst $name] eq "NULL"} { error "eco32_picture: spare $name is not in $::env(DEF)" }
}
foreach name $eco_nets {
  if {[$block findNet $name] eq "NULL"} { error "eco32_picture: net $name is not in $::env(DEF)" }
}
puts "eco32_picture: [llength $spares] spares, [llength $eco_nets] nets"

# find the box of the spares and of every wire shape of the changed nets
set boxes {}
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts "eco32_picture: net $name has no wires"
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
if {$boxes eq ""} { error "eco32_picture: no spares and no wires to show" }
lassign [lindex $boxes 0] x0 y0 x1 y1
foreach box $boxes {
  lassign $box bx0 by0 bx1 by1
  set x0 [expr {min($x0, $bx0)}]
  set y0 [expr {min($y0, $by0)}]
  set x1 [expr {max($x1, $bx1)}]
  set y1 [expr {max($y1, $by1)}]
}
set zoom_margin 3.0
set zoom_area [list \
  [expr {max([$die xMin], $x0 - $zoom_margin * $dbu) / double($dbu)}] \
  [expr {max([$die yMin], $y0 - $zoom_margin * $dbu) / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $zoom_margin * $dbu) / double($dbu)}] \
  [expr {min([$die yMax], $y1 + $zoom_margin * $dbu) / double($dbu)}]]
puts "eco32_picture: zoom area [format {%.2f %.2f %.2f %.2f} {*}$zoom_area] um"

# find the outline of each cluster that lends a spare, unused spares included
set clusters {}
foreach name $spares {
  if {[regexp "^${spare_prefix}_(\\w+_\\d+)_" $name -> cluster]} { dict set clusters $cluster {} }
}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\\w+_\\d+)_" [$inst getName] -> cluster]} continue
  if {![dict exists $clusters $cluster]} continue
  set box [$inst getBBox]
  if {[dict get $clusters $cluster] eq ""} {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $clusters $cluster] cx0 cy0 cx1 cy1
  dict set clusters $cluster [list [expr {min($cx0, [$box xMin])}] [expr {min($cy0, [$box yMin])}] \
    [expr {max($cx1, [$box xMax])}] [expr {max($cy1, [$box yMax])}]]
}
puts "eco32_picture: spare clusters [dict keys $clusters]"

# Frame the clusters as a ring of four boxes in a region of this session
# only, which the GUI can highlight. A plain box would cover the spares, and
# a ruler prints its length over the picture. The ring is sized in pixels
# of the picture at hand and built again for each picture.
proc mark_clusters {um_per_pixel} {
  global block dbu clusters spare_prefix
  set frames [$block findRegion eco32_frames]
  if {$frames ne "NULL"} { odb::dbRegion_destroy $frames }
  gui::clear_highlights 0
  gui::clear_labels
  set frames [odb::dbRegion_create $block eco32_frames]
  set margin [expr {round(10 * $um_per_pixel * $dbu)}]
  set width [expr {round(4 * $um_per_pixel * $dbu)}]
  set index 0
  dict for {cluster box} $clusters {
    lassign $box cx0 cy0 cx1 cy1
    set fx0 [expr {$cx0 - $margin}]
    set fy0 [expr {$cy0 - $margin}]
    set fx1 [expr {$cx1 + $margin}]
    set fy1 [expr {$cy1 + $margin}]
    odb::dbBox_create $frames $fx0 $fy0 $fx1 [expr {$fy0 + $width}]
    odb::dbBox_create $frames $fx0 [expr {$fy1 - $width}] $fx1 $fy1
    odb::dbBox_create $frames $fx0 $fy0 [expr {$fx0 + $width}] $fy1
    odb::dbBox_create $frames [expr {$fx1 - $width}] $fy0 $fx1 $fy1
    # Put every other label under its frame, because neighbouring clusters
    # stand closer than a label is long in the whole-die picture.
    set label_x [expr {($fx0 + $fx1) / 2.0 / $dbu}]
    if {$index % 2 == 0} {
      gui::add_label $label_x [expr {$fy1 / double($dbu)}] "${spare_prefix}_$cluster" "bottom center" white 12
    } else {
      gui::add_label $label_x [expr {$fy0 / double($dbu)}] "${spare_prefix}_$cluster" "top center" white 12
    }
    incr index
  }
  gui::select Region eco32_frames "" "" false 0
}

# add the colour key with its top left at x y (um)
proc add_legend {x y um_per_pixel} {
  foreach {text colour} {
    "used spares" yellow
    "new eco32_* nets" magenta
    "existing nets routed again" cyan
    "spare clusters" green
  } {
    gui::add_label $x $y $text "top left" $colour 14
    set y [expr {$y - 20 * $um_per_pixel}]
  }
}

# Remove the old picture first and check for the new one, because
# save_image only warns when it cannot write.
proc write_image {path args} {
  file delete -force $path
  save_image {*}$args $path
  if {![file exists $path]} { error "eco32_picture: could not write $path" }
  puts "eco32_picture: wrote $path"
}

# Draw in a GUI session started here. The batch session's save_image
# ignores highlights, selections, labels and colour settings.
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
set zoom_width 1000
gui::show {
  # highlight the spares and the changed nets
  foreach name $spares { gui::highlight_inst $name 1 }
  foreach name $eco_nets { gui::highlight_net $name [expr {[string match eco32_* $name] ? 3 : 2}] }

  # grey the layers, hide the supplies and the fillers
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls Layers/[$layer getName] color #303030
    }
  }
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls Instances/Physical/* visible false

  # draw the whole die with the other nets hidden
  set um_per_pixel [expr {([$die xMax] - [$die xMin]) / double($dbu) / $image_width}]
  mark_clusters $um_per_pixel
  add_legend [expr {0.45 * [$die xMax] / $dbu}] [expr {0.95 * [$die yMax] / $dbu}] $um_per_pixel
  gui::set_display_controls Nets/Signal visible false
  gui::set_display_controls Nets/Clock visible false
  write_image $::env(IMAGE) -width $image_width

  # draw the zoom with the other nets in grey
  if {[info exists ::env(IMAGE_ZOOM)]} {
    lassign $zoom_area zx0 zy0 zx1 zy1
    set um_per_pixel [expr {($zx1 - $zx0) / $zoom_width}]
    mark_clusters $um_per_pixel
    add_legend [expr {$zx1 - 260 * $um_per_pixel}] [expr {$zy1 - 10 * $um_per_pixel}] $um_per_pixel
    gui::set_display_controls Nets/Signal visible true
    gui::set_display_controls Nets/Clock visible true
    write_image $::env(IMAGE_ZOOM) -area $zoom_area -width $zoom_width
  }
} false
