# Lubango-BTB sign-off of the compact derivative of the 1.2 GHz grade
# (release 3.0, and release 3.1 with its spare pool), flat block, in a
# build folder of its own
include = "signoff/btb_compact.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/compact"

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

# block faults, each a deliberate test bug in tests/cases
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
build = "python3 tests/cases/cut_scan_chain.py build/compact/final.v"
command = "make scan-shift"
says = "broken chain"
needs = ["build/compact/final.v"]
release = true

# a fault of the L1_UNCHECKED counter of release 1.1, caught by the register test
[[fault]]
name = "l1_unchecked_stuck"
patch = "tests/cases/l1_unchecked_stuck.patch"
fails = "bench:run/test=registers"

# The built abstract against release 3.0's, frozen once the outline and
# pins were chosen: die, signal pins, supply pins and blockage
[[rebuilt]]
committed = "views/3.0/btb.lef"
built = "$build/views/btb.lef"

# committed release 3.1 timing views against those just built (release
# 3.1 keeps 3.0's abstract, above, and has timing views of its own)
[[rebuilt]]
committed = "views/3.1/btb_*.lib"
built = "$build/views/btb_*.lib"
