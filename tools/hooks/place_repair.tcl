# Placement repair

# Buffer scan_en too. It drives every scan flop and clock gate, and under
# its case analysis the repair would otherwise leave all its loads on one net.
repair_design -case_ports
