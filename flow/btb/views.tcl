# Lubango-BTB hand-off views

source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
set view_sdc $::env(VIEW_SDC)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# A timing view is written in a session of its own corner. With both
# corners loaded, the fast view took the slow clock to output.
if {$corner ne ""} {
  define_corners $corner
  foreach file [corner_libs $corner] { read_liberty $file }
} else {
  read_corners
}
read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics of the routed wires, extracted once and read by every session
if {$corner eq ""} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/btb.spef
}
read_spef $views_dir/btb.spef

# The view's SDC has no set_driving_cell, which would count the slow
# library's buffer into every arc of the model.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# read the wires again, since loads set after them are timed wrongly
read_spef $views_dir/btb.spef

if {$corner ne ""} {
  write_timing_model -corner $corner -library_name btb_$corner -cell_name btb $views_dir/btb_$corner.lib
  puts "views: wrote $views_dir/btb_$corner.lib"
} else {
  write_abstract_lef $views_dir/btb.lef
  write_verilog $views_dir/btb.v
  write_sdc $views_dir/btb.sdc
  puts "views: wrote btb.lef, btb.v, btb.spef and btb.sdc in $views_dir"
}
