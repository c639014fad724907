# Lubango-BTB release 3.2 ECO settings

# Release 3.1's final DEF and netlist, SHA-256 as recorded at its release
set eco_start_def_sha256 ae45962698d66874a5bb580802842ff152af9379e34b47d69ea889986af4160a
set eco_start_netlist_sha256 486037930e08f36175165810089cfff4822f2be7620520f9a7d6db8e6f3d7cc4

# registers that the change taps, by their RTL names
set eco_control_pattern {u_regs/control\[[0-2]\]*}
set eco_wdata_register {u_regs/command_wdata\[3\]*}
set eco_rdata_register {u_regs/core_rdata\[3\]*}
set eco_rdata_neighbours {u_regs/core_rdata\[[0-2]\]*}
set eco_valid_register {u_upd/l0_valid*}
set eco_pair_register {u_upd/l0_pair*}

# Store the bit true, as every register of the netlist stores its RTL
# value with QN inverted, so that its reset state is 0 like the RTL's.
# role, spare kind, and its signal pins (pin net-role); the others keep their tie
set eco_spares {
  bit      sdfh  {D next}
  next     oai22 {A1 write_n A2 wdata_n B1 hold_n B2 bit_n}
  read     nor2  {A address_n B bit_n}
  readback ao21  {A1 read B rdata_d}
  link     buf   {A bit_n}
  request  oa21  {A1 pair_n A2 link B valid}
}

# reach of a fanin search for the read decode, in cells
set eco_read_depth 6

# router rounds of the ECO's detailed route
set eco_route_iterations 64
