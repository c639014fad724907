# Lubango-BTB SRAM clock arrival and input hold

source flow/btb/config.tcl
set corner $::env(CORNER)
set report_file $::env(REPORT)

# one corner per session
define_corners $corner
foreach file [corner_libs $corner] { read_liberty $file }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set report [open $report_file w]
proc say {line} {
  puts "sram_clocks: $line"
  puts $::report $line
}
say "corner $corner, placement estimates, [file tail $::env(DEF)]"

# mean insertion delay of the registers
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {!$count} { error "sram_clocks: no register on clk" }
set mean [expr {$total / $count}]
say [format "registers on clk: %d, mean insertion delay %.1f ps" $count $mean]

# each SRAM's clock arrival and the worst hold slack of its inputs
say [format "%-22s %9s %9s %10s  %s" SRAM "clock, ps" "to mean" "hold, ps" "worst input"]
set worst ""
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {![llength $macros]} { error "sram_clocks: no SRAM in the design" }
foreach macro $macros {
  set name [string map {/u_ram ""} [get_full_name $macro]]
  set arrival [get_property [get_pins [get_full_name $macro]/clk] arrival_max_rise]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set least ""
  foreach pin $inputs {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} continue
    if {$least eq "" || $slack < $least} { set least $slack; set least_pin [get_property $pin lib_pin_name] }
  }
  if {$least eq ""} { error "sram_clocks: $name has no timed input" }
  if {$worst eq "" || $least < $worst} { set worst $least }
  say [format "%-22s %9.1f %+9.1f %10.1f  %s" $name $arrival [expr {$arrival - $mean}] $least $least_pin]
}
say [format "SRAM input hold class: worst %.1f ps" $worst]
close $report
