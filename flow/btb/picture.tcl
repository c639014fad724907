# Lubango-BTB layout picture

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# whole die, supply nets hidden so that the cells show
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
