# Lubango-BTB synthesis

# settings from make
foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_DONT_USE SYNTH_THREADS SYNTH_OUT} {
  if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
  set $name $::env($name)
}
file mkdir $SYNTH_OUT
set_thread_count $SYNTH_THREADS

# read the libraries, the macros' run-time copies last
read_liberty $SYNTH_LIBS
read_liberty $SYNTH_MACRO_LIBS
set_dont_use $SYNTH_DONT_USE

# keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_flatten_separator /

# read the design
read_rtl -top $SYNTH_TOP $SYNTH_RTL
link_design $SYNTH_TOP
read_sdc -read_dir /opt/signoff $SYNTH_SDC

# build
synthesize -effort medium -stages $SYNTH_OUT/stages

# report
report_results
report_checks -path_count 5
report_cell_usage -flat
report_design_area

# write
write_netlist -flat $SYNTH_OUT/synth.v
