# Setup repair of the routed design

# Keep to the failing paths. Without -few_cells the repair sizes every
# cell for area too, which touched 9,000 cells and 1,800 routed nets.
repair_timing -setup -setup_margin 0 -few_cells -skip_pin_swap
