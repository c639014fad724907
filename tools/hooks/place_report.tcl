# Placement report by cause

# name the cause of each failing register path: logic, wire or skew
report_failing_paths -format tsv -max_count 40 -file $::build_dir/place_failing.tsv
puts "place: failing paths by cause in $::build_dir/place_failing.tsv"
