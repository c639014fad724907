# Lubango-BTB release 4.1 sign-off: release 3.2's function in release
# 3.0's die and pins, with the level-2 table in sixteen 256x64 macros, so
# that the block uses the 256x64 shape alone, and up_ready closed at the
# edge at which the core reset acts; flat block, in a build folder of its
# own
include = "signoff/btb_sram64.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/sram64"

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

# SRAM views of the memory plan's one shape (flow/btb/config.tcl,
# macro_shapes; the flow's check compares this list with it): the
# release's LEF, the Liberty copy without placeholder clock power
[[macro]]
name = "fakeram_256x64"
lef = "build/release/lef/fakeram_256x64.lef"
lib = { typical = "build/macros/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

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

# block faults, each a deliberate test bug in tests/cases; the withdrawn
# macro sits in the wrapper that every level-1 and level-2 macro uses
[[fault]]
name = "withdrawn_macro"
patch = "tests/cases/withdrawn_macro.patch"
command = "make synth"
says = "fakeram7_256x256"

[[fault]]
name = "copy_b_same_cycle"
patch = "tests/cases/l1_copy_b_same_cycle.patch"
fails = "bench:run/test=level1"

# The ports can't give two pair requests in consecutive cycles, so the
# level-0 table's own testbench drives that case at its interface.
[[fault]]
name = "l0_probe_blind"
patch = "tests/cases/l0_probe_blind.patch"
command = "make check-l0"
says = "level-0 table mismatch"

[[fault]]
name = "l2_wait_unbounded"
patch = "tests/cases/l2_wait_unbounded.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "fa_valid_no_reset"
patch = "tests/cases/fa_valid_no_reset.patch"
command = "make xcheck"
says = "control outputs unknown after reset"

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/cut_scan_chain.py build/sram64/final.v"
command = "make scan-shift"
says = "broken chain"
needs = ["build/sram64/final.v"]
release = true

# a fault of the L1_UNCHECKED counter of release 1.1, caught by the register test
[[fault]]
name = "l1_unchecked_stuck"
patch = "tests/cases/l1_unchecked_stuck.patch"
fails = "bench:run/test=registers"

# CONTROL.L0_ALLOC_OFF of release 3.2: the bit gates the request valid
# alone, so invalidates are dropped while it is set
[[fault]]
name = "l0_alloc_off_gates_invalidates"
patch = "tests/cases/l0_alloc_off_gate_valid_alone.patch"
fails = "bench:run/test=fetch"

# the bit stuck at 0, caught by the register test
[[fault]]
name = "l0_alloc_off_stuck"
patch = "tests/cases/l0_alloc_off_stuck.patch"
fails = "bench:run/test=registers"

# The built abstract against release 3.0's, frozen once the outline and
# pins were chosen: die, signal pins, supply pins and blockage; releases
# 4.0 and 4.1 drop into release 3.x's place
[[rebuilt]]
committed = "views/3.0/btb.lef"
built = "$build/views/btb.lef"

# committed release 4.1 timing views against those just built (the
# abstract stays 3.0's, above; netlist and SPEF are built for hand-off and
# not committed)
[[rebuilt]]
committed = "views/4.1/btb_*.lib"
built = "$build/views/btb_*.lib"
