# Lubango-BTB release 3.2 sign-off: CONTROL bit 3 (L0_ALLOC_OFF) as a
# metal-only change on release 3.1's final database, in a build folder of
# its own
include = "signoff/btb_compact.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
build = "build/eco32"
base = "build/compact"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_shift.sdc"]

# power and drop: mode, corner, workload and window are set by the limits

# SRAM views: the release's LEF, the Liberty copies without placeholder clock power
[[macro]]
name = "fakeram_256x64"
lef = "build/release/lef/fakeram_256x64.lef"
lib = { typical = "build/macros/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "build/release/lef/fakeram_256x128.lef"
lib = { typical = "build/macros/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer on its own clock"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_flag", "u_regs.core_ack", "u_regs.core_busy"]
reason = "four-phase request, acknowledge and busy flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_*", "u_regs.core_rdata"]
reason = "command and read data are held stable while the synchronized request or acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["fe_redirect_addr[0]", "fe_redirect_addr[1]"]
reason = "address bits 1:0 are zero for 4-byte instructions; the port keeps the 48-bit width"

[[allow]]
what = "unread_input"
names = ["up_data[101]", "up_data[102]", "up_data[103]", "up_data[104]", "up_data[117]", "up_data[118]", "up_data[119]", "up_data[120]", "up_data[121]", "up_data[122]", "up_data[123]", "up_data[124]", "up_data[125]", "up_data[126]", "up_data[127]"]
reason = "the pair tag and level-2 way are carried for the branch unit, and bits 127:119 are reserved; the level-2 write finds its way by a read"

[[allow]]
what = "constant_output"
names = ["fe_blk0_addr[0]", "fe_blk0_addr[1]", "fe_blk1_addr[0]", "fe_blk1_addr[1]"]
reason = "block addresses are 4-byte aligned, so bits 1:0 are zero on the 48-bit port"

# Release 3.1's final layout is the start. Spare cells are the only new
# gates, so no instance, filler or tap may change, and the grid's layers
# keep every shape.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 3.2 adds CONTROL bit 3 to release 3.1 in the metal layers alone, with spare cells of its pool"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the new bit's checks in the bench
[[goal]]
figure = "bench_l0_alloc_off_checks"
min = 1

# the bit gates the request valid alone, so invalidates are dropped while it is set
[[fault]]
name = "l0_alloc_off_gates_invalidates"
patch = "tests/cases/eco32_gate_valid_alone.patch"
build = "make eco32-source"
fails = "bench:run/test=fetch"

# the bit stuck at 0, caught by the register test
[[fault]]
name = "l0_alloc_off_stuck"
patch = "tests/cases/eco32_bit_stuck.patch"
build = "make eco32-source"
fails = "bench:run/test=registers"

# The built abstract against release 3.0's, which releases 3.1 and 3.2 keep
[[rebuilt]]
committed = "views/3.0/btb.lef"
built = "$build/views/btb.lef"

# committed release 3.2 timing views against those just built
[[rebuilt]]
committed = "views/3.2/btb_*.lib"
built = "$build/views/btb_*.lib"
