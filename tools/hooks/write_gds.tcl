# Stream the final layout with laypnr's write_gds

# the fakeram macros ship no layout, so they stay empty cells
set cell_gds [glob $::platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
write_gds -tech $::platform_dir/KLayout/asap7.lyt -cells $cell_gds \
  -allow_empty {fakeram.*} $::build_dir/final.gds
puts "finish: wrote $::build_dir/final.gds"
