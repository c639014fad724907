# Lubango-BTB layout picture

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# The spare clusters, marked where a picture asks for them: a placement
# blockage of this session only, drawn hatched, frames each cluster with a
# margin, since a cluster is only about 3 by 1 um.
if {[info exists ::env(MARK_SPARES)] && $::env(MARK_SPARES)} {
  set block [ord::get_db_block]
  set margin [expr {round(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set frames {}
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_(\\w+_\\d+)_" [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {![dict exists $frames $cluster]} {
      dict set frames $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $frames $cluster] x0 y0 x1 y1
    dict set frames $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict for {cluster frame} $frames {
    lassign $frame x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "picture: [dict size $frames] spare clusters marked"
}

# whole die, supply nets hidden so that the cells show, and with the
# spare clusters marked every net, so that the frames show
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(MARK_SPARES)] && $::env(MARK_SPARES)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image {*}$options -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
