# Lubango-BTB spare cells
#
# A pool of spare cells for changes in the metal layers alone: clusters on
# a grid over the north band, the south band and each channel between the
# macros, found from the rows, macros and placement blockages of the
# database. Every spare is fixed before global placement. The logic spares
# have every input on the cluster's tie cells, their outputs unloaded, and
# are dont_touch. The spare flops are not dont_touch: their clock goes on
# the ungated core clock and their scan enable on the scan enable's net,
# where the clock tree and the repairs reach them, and the placement stage
# stitches them into the chains with the other flops. D is tied low.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] pool.tcl]
load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# kinds of the mix: master, count and tie of the logic inputs
set kinds {}
foreach {kind master count tie} $spare_mix {
  if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master for $kind" }
  foreach pattern $dont_use {
    if {[string match $pattern $master]} { error "spares: $master of $kind is on the don't-use list ($pattern)" }
  }
  dict set kinds $kind [list $master $count $tie]
}

# the core, and the macros with their halos as the placement blockages give them
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $keepouts]} { error "spares: no placement blockage around the macros" }
set band_y0 [tcl::mathfunc::min {*}[lmap box $keepouts { lindex $box 1 }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $keepouts { lindex $box 3 }]]
# the bands' grids start from their first free row, over the lowest macro
# column in the north and under the highest in the south
set north_y0 $band_y1
set south_y1 $band_y0
foreach box $keepouts {
  set top [lindex $box 3]
  set bottom [lindex $box 1]
  foreach other $keepouts {
    if {[lindex $other 0] < [lindex $box 2] && [lindex $other 2] > [lindex $box 0]} {
      set top [expr {max($top, [lindex $other 3])}]
      set bottom [expr {min($bottom, [lindex $other 1])}]
    }
  }
  set north_y0 [expr {min($north_y0, $top)}]
  set south_y1 [expr {max($south_y1, $bottom)}]
}

# regions: the bands above and below the macros, and the gaps between the
# macros' blocked columns that are wide enough to hold a cluster
set regions {}
lappend regions [list north [lindex $core_box 0] $north_y0 [lindex $core_box 2] [lindex $core_box 3]]
lappend regions [list south [lindex $core_box 0] [lindex $core_box 1] [lindex $core_box 2] $south_y1]
set spans [lsort -integer -index 0 [lmap box $keepouts { list [lindex $box 0] [lindex $box 2] }]]
set covered_to [lindex $core_box 0]
set channel 0
foreach span $spans {
  lassign $span x0 x1
  if {$x0 - $covered_to >= [dbu $spare_channel_min]} {
    incr channel
    lappend regions [list channel$channel $covered_to $band_y0 $x0 $band_y1]
  }
  set covered_to [expr {max($covered_to, $x1)}]
}
if {[lindex $core_box 2] - $covered_to >= [dbu $spare_channel_min]} {
  incr channel
  lappend regions [list channel$channel $covered_to $band_y0 [lindex $core_box 2] $band_y1]
}
puts "spares: [llength $regions] regions, $channel channels"

# x span of the pins of each edge whose access stays free
set pin_spans {}
foreach {edge pattern} $spare_pin_groups {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend xs [$box xMin] [$box xMax] }
    }
  }
  if {![llength $xs]} { error "spares: no pins $pattern" }
  dict set pin_spans $edge [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# rows by their lower edge, and what already stands in them (taps, end caps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the row piece of one lower edge that holds x, or empty
proc row_at {y x} {
  if {![dict exists $::rows $y]} { return "" }
  foreach piece [dict get $::rows $y] {
    if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} { return $piece }
  }
  return ""
}

# first free x at or after x for a cell of this width in a row piece
proc free_x {y piece x width} {
  lassign $piece x0 x1 orient site
  set x [expr {$x0 + int(ceil(($x - $x0) / double($site))) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        lassign $span t0 t1
        if {$x < $t1 && $x + $width > $t0} {
          set x [expr {$x0 + int(ceil(($t1 - $x0) / double($site))) * $site}]
          set moved 1
        }
      }
    }
  }
  if {$x + $width > $x1} { return "" }
  return $x
}

# centres of a region's clusters: about one pitch apart each way, half a
# pitch from the region's ends, pulled clear of the pin access
proc cluster_centres {region} {
  lassign $region name x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set pitch [dbu $::spare_pitch]
  set nx [expr {max(1, round($width / double($pitch)))}]
  set ny [expr {max(1, round($height / double($pitch)))}]
  set centres {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {round($x0 + ($i + 0.5) * $width / double($nx))}]
      set y [expr {round($y0 + ($j + 0.5) * $height / double($ny))}]
      set half [expr {[dbu 0.27] * [llength $::spare_rows] / 2}]
      set keep [dbu $::spare_pin_keepout]
      dict for {edge span} $::pin_spans {
        if {$x < [lindex $span 0] - $pitch / 2 || $x > [lindex $span 1] + $pitch / 2} continue
        if {$edge eq "north"} {
          set y [expr {min($y, [lindex $::core_box 3] - $keep - $half)}]
        } else {
          set y [expr {max($y, [lindex $::core_box 1] + $keep + $half)}]
        }
      }
      lappend centres [list $x $y]
    }
  }
  return $centres
}

# nets of the ties, the clock and the scan enable
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "spares: the clk port has no net" }
set scan_enable [port_net $block scan_en]

# make one cluster: its rows from the lowest one that starts at or below
# the centre's lower half, each row's cells side by side about the centre
proc make_cluster {prefix centre} {
  lassign $centre cx cy
  set height [dbu 0.27]
  set base [expr {$cy - $height * [llength $::spare_rows] / 2}]
  set candidates [lsort -integer [dict keys $::rows]]
  set first ""
  foreach y $candidates {
    if {$y >= $base - $height / 2} { set first $y; break }
  }
  if {$first eq ""} { error "spares: no row for $prefix" }
  set index [lsearch -integer -exact $candidates $first]
  set made {}
  foreach row_kinds $::spare_rows {
    set y [lindex $candidates $index]
    incr index
    set piece [row_at $y $cx]
    if {$piece eq ""} { error "spares: no row holds $prefix at [um $cx] [um $y]" }
    set width 0
    foreach item $row_kinds {
      set kind [lindex [split $item _] 0]
      incr width [[[ord::get_db] findMaster [lindex [dict get $::kinds $kind] 0]] getWidth]
    }
    set x [expr {$cx - $width / 2}]
    foreach item $row_kinds {
      set kind [lindex [split $item _] 0]
      set master [[ord::get_db] findMaster [lindex [dict get $::kinds $kind] 0]]
      set x [free_x $y $piece $x [$master getWidth]]
      if {$x eq ""} { error "spares: $prefix$item does not fit in its row at [um $y]" }
      set inst [odb::dbInst_create $::block $master $prefix$item]
      $inst setOrient [lindex $piece 2]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend ::taken $y [list $x [expr {$x + [$master getWidth]}]]
      dict set made $item $inst
      set x [expr {$x + [$master getWidth]}]
    }
  }
  return $made
}

# connect one cluster
proc connect_cluster {prefix made} {
  set low [odb::dbNet_create $::block ${prefix}tielo]
  set high [odb::dbNet_create $::block ${prefix}tiehi]
  [[dict get $made tielo_0] findITerm L] connect $low
  [[dict get $made tiehi_0] findITerm H] connect $high
  dict for {item inst} $made {
    set kind [lindex [split $item _] 0]
    lassign [dict get $::kinds $kind] master count tie
    if {$kind in {tielo tiehi}} {
      $inst setDoNotTouch 1
      continue
    }
    if {$kind eq "sdfh"} {
      # D low, the ungated clock, the scan enable; SI and QN wait for the chains
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $::clock_net
      [$inst findITerm SE] connect $::scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      $iterm connect [expr {$tie eq "hi" ? $high : $low}]
    }
    $inst setDoNotTouch 1
  }
  # the tie nets last, since a dont_touch net takes no new pin
  foreach net [list $low $high] { $net setDoNotTouch 1 }
}

# the clusters, named by band, cluster and kind
set clusters 0
set cells 0
set area 0
foreach region $regions {
  set name [lindex $region 0]
  set number 0
  foreach centre [cluster_centres $region] {
    set prefix [format "%s_%s_%02d_" $spare_prefix $name $number]
    set made [make_cluster $prefix $centre]
    connect_cluster $prefix $made
    dict for {item inst} $made {
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    incr cells [dict size $made]
    incr clusters
    incr number
    puts [format "spares: %s at %.2f %.2f, %d cells" [string trimright $prefix _] [um [lindex $centre 0]] [um [lindex $centre 1]] [dict size $made]]
  }
}
connect_supplies
set area_um2 [expr {$area / double($dbu) / $dbu}]
puts [format "spares: %d clusters, %d cells, %.2f um2" $clusters $cells $area_um2]
set report [open $build_dir/spares.rpt w]
puts $report [format "clusters       %d" $clusters]
puts $report [format "cells          %d" $cells]
puts $report [format "area, um2      %.2f" $area_um2]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  puts $report [format "region %-9s %8.2f %8.2f %8.2f %8.2f  %d clusters" $name [um $x0] [um $y0] [um $x1] [um $y1] \
    [llength [cluster_centres $region]]]
}
close $report

write_pool_dump spares $build_dir/pool_spares.tsv
save_stage spares
