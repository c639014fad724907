# Lubango-BTB power estimate

source flow/btb/config.tcl
set step $::env(POWER_STEP)

proc fail {message} {
  puts "power: FAIL $message"
  exit 1
}

# read the typical views and the layout
if {[catch {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_LVT_TT_nldm_*.lib*]
    if {[llength $files] != 1} { error "expected one TT LVT Liberty of $group, found [llength $files]" }
    read_liberty [lindex $files 0]
  }
  foreach shape $macro_shapes { read_liberty $macro_lib_dir/$shape.lib }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  read_def $::env(DEF)
} message]} { fail "loading the design: $message" }

if {$step eq "netlist"} {
  write_verilog $::env(NETLIST)
  puts "power: wrote $::env(NETLIST)"
  exit 0
}
if {$step ne "power"} { fail "unknown step $step" }

# find the leaf cells, each with its Liberty cell
set physical {^(FILLER|TAPCELL|DECAP)}
set leaf_cells {}
set no_liberty {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp $physical $master]} continue
  if {![info exists has_liberty($master)]} {
    set has_liberty($master) [llength [get_lib_cells -quiet */$master]]
  }
  if {!$has_liberty($master)} { lappend no_liberty $master }
  lappend leaf_cells $cell
}
if {[llength $no_liberty]} { fail "no TT Liberty cell for [lsort -unique $no_liberty]" }
puts "power: [llength $leaf_cells] leaf cells"

# parasitics, extracted or estimated
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {[catch {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
} message]} { fail "parasitics: $message" }

# Accept drivers without extracted wires only where the net has no load,
# because the extraction leaves out nets without wires. A driver with part
# of its net extracted means the SPEF belongs to another layout.
if {$spef ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set listed [dict create unannotated {} partially {}]
  set found [dict create]
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
      set section [expr {$partially ne "" ? "partially" : "unannotated"}]
      dict set found $section $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      dict lappend listed $section $name
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line of the parasitic annotation report: $line"
    }
  }
  dict for {section names} $listed {
    if {[dict exists $found $section] && [dict get $found $section] != [llength $names]} {
      fail "the parasitic annotation report counts [dict get $found $section] $section drivers and lists [llength $names]"
    }
  }
  set partial [dict get $listed partially]
  if {[llength $partial]} { fail "[llength $partial] drivers are extracted only in part in $spef, e.g. [lrange $partial 0 4]" }
  set loaded {}
  foreach name [dict get $listed unannotated] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { fail "unannotated driver $name is not in the design" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} { fail "[llength $loaded] drivers with loads have no wires in $spef, e.g. [lrange $loaded 0 4]" }
  puts "power: [llength [dict get $listed unannotated]] drivers without extracted wires, none of them with a load"
}
puts "power: parasitics [expr {$spef ne "" ? $spef : "placement estimates"}]"

# Take only the port loads and drivers from the functional constraints.
# Their clocks stay out, because a clock would have every gated branch
# toggle on each of its edges.
set channel [open $func_sdc]
set environment [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*(set_driving_cell|set_load)\s}]
close $channel
if {[llength $environment] < 2} { fail "no set_driving_cell and set_load in $func_sdc" }
foreach command $environment { eval $command }
if {[llength [all_clocks]]} { fail "the session has clocks: [get_full_name [all_clocks]]" }

# read the simulated activity, in transitions per ns
set_cmd_units -time ns
source $::env(ACTIVITY)
puts "power: [dict size $net_activity] nets of activity over [format %.1f $activity_duration_ns] ns"

# set every pin of each net, and the input ports
set matched [dict create]
set untraced {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![dict exists $net_activity $name]} {
    lappend untraced $name
    continue
  }
  lassign [dict get $net_activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
  dict set matched $name 1
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {![dict exists $net_activity $name]} { fail "port $name has no activity" }
  if {$direction eq "input"} {
    lassign [dict get $net_activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
  dict set matched $name 1
}
set unmatched [lmap name [dict keys $net_activity] { if {[dict exists $matched $name]} continue; set name }]
if {[llength $unmatched]} { fail "[llength $unmatched] traced nets are not in the layout, e.g. [lrange $unmatched 0 4]" }
puts "power: set [dict size $matched] nets, [llength $untraced] nets of the layout untraced: [lrange $untraced 0 9]"

# count the leaf cells' signal pins that took the simulated activity
set total 0
set annotated 0
foreach pin [get_pins -of_objects $leaf_cells] {
  if {[get_property $pin direction] ni {input output}} continue
  incr total
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
if {!$total} { fail "the leaf cells have no signal pins" }
set share [expr {100.0 * $annotated / $total}]
puts [format "power: %d of %d signal pins of the leaf cells have simulated activity (%.2f%%)" $annotated $total $share]
set needed $::env(MIN_ANNOTATED_PERCENT)
if {$share < $needed} { fail [format "only %.2f%% of the signal pins have simulated activity, %s%% needed" $share $needed] }

# report the groups and each leaf cell
report_power -digits 6 > $::env(POWER_REPORT)
report_power -instances $leaf_cells -digits 6 > $::env(INSTANCE_REPORT)
puts "power: wrote $::env(POWER_REPORT) and $::env(INSTANCE_REPORT)"
exit 0
