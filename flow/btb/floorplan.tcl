# Lubango-BTB floorplan

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# read the views and the netlist
read_corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_verilog $::env(NETLIST)
link_design btb
read_timing_setup

# add up the area that the first placement will hold
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  # count each flop at the size of the scan flop that replaces it
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_area [master_area [$db findMaster $tap_master]]

# size the core at the target utilization, taps included
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / $aspect_ratio)}]
  set width [expr {$height * $aspect_ratio}]
  set taps [expr {round($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}

# snap to the site and row grid, long side north
set rows [expr {int(round($height / $row_height))}]
set sites [expr {int(round($width / $site_width))}]

# keep a fixed die where the settings give one
if {$die_size ne ""} {
  lassign $die_size die_width die_height
  set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
  set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
}
set core_right [expr {$core_margin + $sites * $site_width}]
set core_top [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site_name \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]

# tracks of the kit
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# report the outline
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
set report [open $build_dir/floorplan.rpt w]
foreach {label value} [list \
  "flip-flops counted as scan flops" $flop_count \
  "cell area, scan flops, um2" [format %.1f $cell_area] \
  "macro area, um2" [format %.1f $macro_area] \
  "tap estimate" [format %.0f $taps] \
  "core, um" [format "%.3f x %.3f" $core_width $core_height] \
  "rows x sites" "$rows x $sites" \
  "aspect, width over height" [format %.3f [expr {$core_width / $core_height}]] \
  "utilization at first placement" [format %.1f%% [expr {100 * $utilization}]]] {
  puts [format "floorplan: %-34s %s" $label $value]
  puts $report [format "%-34s %s" $label $value]
}
close $report

# swap every flip-flop for its scan twin
swap_scan_flops $block

save_stage floorplan
