#!/usr/bin/env bash
# Level-2 bank 2 engine enable proof
set -uo pipefail

variant=${1:-mutant}
out=${2:-${PROOF_DIR:-build/sram64/proof}}/$variant
limit=${PROOF_TIMEOUT:-900}
started=$(date +%s)

say() {
  echo "proof: $* ($(( $(date +%s) - started )) s)"
}

# Exit with 1 only on a counterexample, which the failing case expects, and
# with 2 on anything else that is not a proof.
stop() {
  say "$1"
  exit "${2:-2}"
}

enable="    assign control_enable = push_here || count != 3'd0 || state != ENGINE_READ;"
case $variant in
  mutant)
    change="    assign control_enable = push_here || count != 3'd0 || (b == 2 ? {state[1], 1'b0} != ENGINE_READ : state != ENGINE_READ);" ;;
  failing)
    change="    assign control_enable = push_here || (b == 2 ? 1'b0 : count != 3'd0) || state != ENGINE_READ;" ;;
  *)
    stop "unknown variant '$variant', use mutant or failing" ;;
esac

# tools on the path
for command in yosys yosys-abc yosys-witness timeout python3; do
  command -v $command > /dev/null || stop "$command is not installed"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || stop "yosys has no read_slang"

rm -rf "$out"
mkdir -p "$out"

# copy the table with bank 2's enable changed
say "$variant: copy of rtl/btb_l2.sv in $out"
python3 - rtl/btb_l2.sv "$out/btb_l2.sv" "$enable" "$change" <<'PY' || stop "the enable of the level-2 bank was not found once in rtl/btb_l2.sv"
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old + "\n") != 1:
    sys.exit(1)
open(copy, "w").write(text.replace(old + "\n", new + "\n"))
PY
[ "$(diff rtl/btb_l2.sv "$out/btb_l2.sv" | grep -c '^>')" = 1 ] || stop "the copy differs in more than one line"
diff rtl/btb_l2.sv "$out/btb_l2.sv" | sed -n 's/^> */proof: changed to: /p'

# build the invariant model and the miter
say "models"
PROOF_RTL=$out/btb_l2.sv PROOF_OUT=$out timeout "$limit" yosys -q -l "$out/models.log" -c scripts/proof/l2_models.tcl \
  > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && stop "models timed out after $limit s"
[ $status -eq 0 ] || stop "models failed, see $out/models.log"

# prove the engine check on the original
say "bank 2 engine check on the original, pdr"
timeout "$limit" yosys-abc -c "read_aiger $out/invariant.aig; fold; strash; print_stats; pdr; print_status" \
  > "$out/invariant.log" 2>&1
status=$?
[ $status -eq 124 ] && stop "engine check timed out after $limit s"
grep -E 'lat =|Property|Status' "$out/invariant.log" | sed 's/\x1b\[[0-9;]*m//g; s/^/proof:   /'
grep -q '^Property proved' "$out/invariant.log" && grep -q '^Status = 1 ' "$out/invariant.log" \
  || stop "engine check not proved on the original, see $out/invariant.log"

# Merge the registers of the two copies by induction under the check, then
# prove what is left. The check must hold on the original alone, as above.
say "original against the copy, scorr under the check and dprove"
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; print_stats; scorr -c; print_stats; fold; dprove; print_status" \
  > "$out/miter.log" 2>&1
status=$?
[ $status -eq 124 ] && stop "equivalence timed out after $limit s"
grep -E 'lat =|UNSAT|Property|asserted|equivalent|Status' "$out/miter.log" | sed 's/\x1b\[[0-9;]*m//g; s/^/proof:   /'
if grep -q '^Status = 1 ' "$out/miter.log"; then
  stop "PROVED: the copy equals rtl/btb_l2.sv at every output and macro pin in every cycle" 0
fi
grep -q '^Status = 0 ' "$out/miter.log" || stop "UNDECIDED, see $out/miter.log"

# replay the counterexample on the whole miter
say "counterexample trace"
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; fold; bmc3 -F 40; print_status; write_cex -a $out/trace.aiw" \
  > "$out/trace.log" 2>&1
grep -E 'asserted' "$out/trace.log" | sed 's/^/proof:   /'
if yosys-witness aiw2yw "$out/trace.aiw" "$out/miter.ywmap" "$out/trace.yw" > "$out/witness.log" 2>&1 \
  && yosys -q -l "$out/sim.log" -p "read_rtlil $out/miter.il; sim -r $out/trace.yw -scope miter -vcd $out/trace.vcd" > /dev/null 2>&1; then
  python3 scripts/proof/miter_trace.py "$out/trace.vcd" | sed 's/^/proof: /'
  say "trace in $out/trace.vcd"
else
  say "no trace written, see $out/trace.log"
fi
stop "COUNTEREXAMPLE: the copy differs from rtl/btb_l2.sv" 1
