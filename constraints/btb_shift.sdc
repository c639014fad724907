# Lubango-BTB scan shift mode

# clocks, both at 10 ns while shifting, in ps as the ASAP7 Liberty
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en selects the scan inputs of every flip-flop and opens every clock
# gate, so shift paths run from SI to SI along the chains.
set_case_analysis 1 [get_ports scan_en]

# ports, electrical, loads in fF as the ASAP7 Liberty
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates, 10% on the SRAMs because they have only a typical view; the
# pattern takes every SRAM macro loaded, which is the memory plan's shapes
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# port budgets, 40% of 10 ns from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# core-clock ports
set core_inputs [get_ports {fe_redirect_valid fe_redirect_addr[*] fe_redirect_tag[*] up_valid up_data[*] scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fe_blk0_* fe_blk1_* fe_pair_tag[*] fe_flush_* fe_meta_* up_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register-clock ports, with scan chain 7
set reg_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {rp_ack rp_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Both resets are asynchronous at the pins and enter through a two-flop
# synchronizer. They get a bound to the first stage in place of a port
# budget, which would be checked against the wrong clock, and no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk stay asynchronous while shifting. Chain 7 keeps to
# reg_clk, so the functional crossings keep their bound and no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
