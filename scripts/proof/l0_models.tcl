# Level-0 proof models

yosys -import

set copy $::env(PROOF_RTL)
set out $::env(PROOF_OUT)

# Read the level-0 table and its copy side by side in the pair of
# scripts/proof/l0_pair.sv. The gate model's latch becomes a clock enable on
# the registers behind it, so every register must end on clk. The table's
# own concurrent assertion is left out (the reader does not take it).
proc read_pair {} {
  read_slang --threads 1 --top l0_pair --ignore-assertions rtl/btb_pkg.sv rtl/btb_l0.sv $::copy \
    rtl/clock_gate.sv scripts/proof/ICGx1_ASAP7_75t_L.sv scripts/proof/l0_pair.sv
  hierarchy -top l0_pair
  yosys proc
  flatten
  opt_clean
  formalff -declockgate
  opt_clean
  select -assert-none {t:$dlatch} {t:$adff} {t:$sdff} {t:$aldff} {t:$dffsr}
  select -assert-none {t:$dff} {t:$dffe} %u w:clk {%co:+[CLK]} %d
  select -assert-count 15 i:*
  select -assert-count 1 o:*
}

# lower to one AIGER file whose one output is the bad state, registers from
# zero
proc write_model {name} {
  formalff -clk2ff
  # Each step is one rising edge of clk, and each gate's latch holds
  # ENA | SE from the low phase before it: clk itself reads low.
  delete -input w:clk
  connect -set clk 1'b0
  setundef -zero -init
  techmap
  opt -fast
  select -assert-none {t:$shiftx}
  dffunmap
  aigmap
  write_aiger -zinit $::out/$name.aig
}

# the pair, whose one output is high where the search ports differ
read_pair
write_model pair
