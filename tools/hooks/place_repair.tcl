# Placement repair

# Buffer scan_en too. It drives every scan flop and clock gate, and under
# its case analysis the repair would otherwise leave all its loads on one net.
repair_design -case_ports

# Price area lower against period in setup repair. At the default price the
# placement's repair stopped 3 ps short on the level-2 way select (RSZ-9933)
# once the mended update port moved the netlist. The setting is stored in
# the database, so the later stages' repairs use it too.
set_opt_config -area_per_period 10
