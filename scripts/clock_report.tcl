# Lubango-BTB clock skew and insertion delay

source flow/btb/config.tcl
set corner $::env(CORNER)
set report_file $::env(REPORT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# one corner per session, as the sign-off times it
define_corners $corner
foreach file [corner_libs $corner] { read_liberty $file }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} { read_spef $spef }

# a pin's latency, midway between its early and late rise
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# registers that meet a port: capture behind an input, launch ahead of an output
set skipped {rst_n reg_rst_n scan_en}
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $skipped} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] [get_full_name $port] }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] [get_full_name $port] }
  }
}

set report [open $report_file w]
proc say {line} {
  puts "clocks: $line"
  puts $::report $line
}
set failed 0
say "corner $corner, [expr {$spef ne "" ? "parasitics $spef" : "placement estimates"}]"

foreach clock {clk reg_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]

  # latency of each register and SRAM clock pin
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[string match fakeram* [get_property $instance ref_name]]} {
      dict set srams [get_full_name $instance] [latency $pin]
    } else {
      dict set registers [get_full_name $instance] [latency $pin]
    }
  }
  if {![dict size $registers]} {
    say "FAIL  $clock reaches no register"
    set failed 1
    continue
  }
  set values [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  say [format "%-7s %5d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock [llength $values] $low $high $mean [expr {$high - $low}]]
  # most registers straight on the port's net: no tree was built
  set on_port 0
  foreach pin [get_pins -of_objects [get_nets $clock]] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} { incr on_port }
  }
  if {2 * $on_port > [llength $values]} {
    say "FAIL  $clock has no built tree: $on_port registers on the port's own net"
    set failed 1
    continue
  }

  # skew inside the fetch-address unit and the level-0 table
  foreach {label pattern} {"FA" u_fa/* "level 0" u_l0/*} {
    set region [dict values [dict filter $registers key $pattern]]
    if {![llength $region]} continue
    set region_low [tcl::mathfunc::min {*}$region]
    set region_high [tcl::mathfunc::max {*}$region]
    say [format "%-7s %s, %d registers, %.1f to %.1f ps, skew %.1f ps" $clock $label [llength $region] \
      $region_low $region_high [expr {$region_high - $region_low}]]
  }

  # SRAMs against the registers' mean
  dict for {sram time} $srams {
    say [format "%-7s SRAM %s at %.1f ps, %+.1f ps from the mean" $clock $sram $time [expr {$time - $mean}]]
  }

  # port registers within 5% of the period or 30 ps of the mean, the larger
  set worst 0.0
  set worst_name ""
  set count 0
  dict for {name port} $port_registers {
    if {![dict exists $registers $name]} continue
    incr count
    set off [expr {abs([dict get $registers $name] - $mean)}]
    if {$off >= $worst} { set worst $off; set worst_name "$name ($port)" }
  }
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  say [format "%s  %-7s %d port registers within %.1f ps of the mean: worst %.1f ps at %s" \
    $verdict $clock $count $limit $worst $worst_name]
}
close $report
exit $failed
