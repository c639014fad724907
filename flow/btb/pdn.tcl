# Lubango-BTB power grid

source [file join [file dirname [info script]] common.tcl]
load_stage taps

# supply nets
connect_supplies
set_voltage_domain -power VDD -ground VSS

# core grid, with the block's supply pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513 \
  -starts_with GROUND

# M6 and M8 both run east to west, so each M8 strap lies over an M6 strap
# of its own net, and their vias stand where the two overlap.
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -spacing [expr {$strap_pitch_m6 - $strap_width_top}] \
  -pitch [expr {2 * $strap_pitch_m6}] -offset 0.2 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -pitch $strap_pitch_top -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default vias between M6 and M8 stand too close on V6, and those
# between M8 and M9 break the GDS rules, so both get a wider cut pitch. The
# M6 to M8 stack is split into single cuts, because one via along the whole
# strap left an M7 bar wider than the 640 nm that M7 allows (M7.W.2). The
# wide power via is left out, since its M7 is only 32 nm tall (M7.W.5).
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08} -split_cuts {M7 0.34} \
  -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the macros' M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_shapes -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage pdn
