# Lubango-BTB hand-off views

source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]

# A timing view is written in a session of its own corner. With both
# corners loaded, the fast view took the slow clock to output.
if {$view in {slow fast}} {
  define_corners $view
  foreach file [corner_libs $view] { read_liberty $file }
} else {
  read_corners
}
read_db $build_dir/downsize.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# extract the routed wires once, for every later session
if {$view eq "abstract"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/btb.spef
  write_abstract_lef $views_dir/btb.lef
  write_verilog $views_dir/btb.v
  puts "views: wrote btb.lef, btb.v and btb.spef in $views_dir"
  exit
}
read_spef $views_dir/btb.spef

# write each mode's constraints with every budget as a number
set ::clock_tree_built 1
if {$view in {func shift}} {
  read_sdc [dict get [list func $func_sdc shift $shift_sdc] $view]
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/btb_$view.sdc
  puts "views: wrote $views_dir/btb_$view.sdc"
  exit
}

# The timing view's SDC has no set_driving_cell, which would count the
# slow library's buffer into every arc of the model.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# read the wires again, since loads set after them are timed wrongly
read_spef $views_dir/btb.spef
write_timing_model -corner $view -library_name btb_$view -cell_name btb $views_dir/btb_$view.lib
puts "views: wrote $views_dir/btb_$view.lib"
