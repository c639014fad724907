# Level-2 proof models

yosys -import

set copy $::env(PROOF_RTL)
set out $::env(PROOF_OUT)
set check scripts/proof/l2_engine_check.sv

# Read one level-2 table with its macros cut out. The gate model's latch
# becomes a clock enable on the registers behind it, so every register must
# end on clk.
proc read_table {source args} {
  read_verilog -lib sim/fakeram_256x64.v
  read_slang --threads 1 --top btb_l2 rtl/btb_pkg.sv $source rtl/clock_gate.sv rtl/sram_256x64.sv \
    scripts/proof/ICGx1_ASAP7_75t_L.sv {*}$args
  hierarchy -top btb_l2
  yosys proc
  flatten
  chformal -lower
  expose -evert t:fakeram_256x64
  opt_clean
  formalff -declockgate
  opt_clean
  select -assert-none {t:$dlatch} {t:$adff} {t:$sdff} {t:$aldff} {t:$dffsr}
  select -assert-none {t:$dff} {t:$dffe} %u w:clk {%co:+[CLK]} %d
  select -assert-count 34 i:*
  select -assert-count 87 o:*
}

# lower to one AIGER file, registers from zero
proc write_model {name} {
  formalff -clk2ff
  setundef -zero -init
  techmap
  opt -fast
  dffunmap
  aigmap
  write_rtlil $::out/$name.il
  write_aiger -zinit -ywmap $::out/$name.ywmap $::out/$name.aig
}

# bank 2 engine check on the original alone
read_table rtl/btb_l2.sv $check
select -assert-count 1 {t:$assert}
delete -output
write_model invariant
design -reset

# original under that check against the copy
read_table rtl/btb_l2.sv $check
chformal -assert2assume
design -stash gold
read_table $copy
design -stash gate
design -copy-from gold -as gold btb_l2
design -copy-from gate -as gate btb_l2
miter -equiv -flatten gold gate miter
hierarchy -top miter
select -assert-count 1 {t:$assume}
write_model miter
