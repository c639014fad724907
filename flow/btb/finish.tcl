# Lubango-BTB finish

source [file join [file dirname [info script]] common.tcl]
read_corners
read_db $build_dir/route.odb

# write the final DEF and netlist
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# stream the layout, by the router's own command
if {![info exists ::env(GDS_HOOK)] || $::env(GDS_HOOK) eq ""} {
  error "finish: GDS_HOOK names no script"
}
source $::env(GDS_HOOK)
