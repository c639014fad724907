# Lubango-BTB finish

source [file join [file dirname [info script]] common.tcl]
read_corners
read_db $build_dir/downsize.odb

# write the final DEF and netlist
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "finish: wrote $build_dir/final.def and final.v"
