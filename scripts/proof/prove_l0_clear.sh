#!/usr/bin/env bash
# Level-0 invalidate check proof: a valid bit stuck at 1 in the check of the
# entry to be invalidated
set -uo pipefail

variant=${1:-mutant}
out=${2:-${PROOF_DIR:-build/sram64/proof}}/l0_$variant
limit=${PROOF_TIMEOUT:-2400}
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

term="      stored_valid |= entry_valid[k] && clear_select[k];"
case $variant in
  mutant)
    # the default draw's mutant 23
    change="      stored_valid |= (k == 31 ? 1'b1 : entry_valid[k]) && clear_select[k];" ;;
  seed11)
    # seed 11's mutant 0
    change="      stored_valid |= (k == 62 ? 1'b1 : entry_valid[k]) && clear_select[k];" ;;
  failing)
    # entry 0's valid bit read as 0: a valid entry 0 is never invalidated
    change="      stored_valid |= (k == 0 ? 1'b0 : entry_valid[k]) && clear_select[k];" ;;
  *)
    stop "unknown variant '$variant', use mutant, seed11 or failing" ;;
esac

# tools on the path
for command in yosys yosys-abc timeout python3; do
  command -v $command > /dev/null || stop "$command is not installed"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || stop "yosys has no read_slang"

# the pair is built for the block's table size
grep -q '^  parameter int L0_ENTRIES = 96$' rtl/btb.sv || stop "rtl/btb.sv no longer sets L0_ENTRIES = 96, which scripts/proof/l0_pair.sv assumes"

rm -rf "$out"
mkdir -p "$out"

# copy the table under a name of its own, with the one term changed
say "$variant: copy of rtl/btb_l0.sv in $out"
python3 - rtl/btb_l0.sv "$out/btb_l0_copy.sv" "$term" "$change" <<'PY' || stop "the module line or the invalidate check's valid term was not found once in rtl/btb_l0.sv"
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old + "\n") != 1 or text.count("\nmodule btb_l0\n") != 1:
    sys.exit(1)
text = text.replace(old + "\n", new + "\n").replace("\nmodule btb_l0\n", "\nmodule btb_l0_copy\n")
open(copy, "w").write(text)
PY
[ "$(diff rtl/btb_l0.sv "$out/btb_l0_copy.sv" | grep -c '^>')" = 2 ] || stop "the copy differs in other than its name and the one term"
diff rtl/btb_l0.sv "$out/btb_l0_copy.sv" | grep '^>' | grep -v 'module btb_l0_copy' | sed 's/^> */proof: changed to: /'

# build the pair of original and copy on the same inputs
say "models"
PROOF_RTL=$out/btb_l0_copy.sv PROOF_OUT=$out timeout "$limit" yosys -q -l "$out/models.log" -c scripts/proof/l0_models.tcl \
  > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && stop "models timed out after $limit s"
[ $status -eq 0 ] || stop "models failed, see $out/models.log"

# a short search for a difference first: 6 cycles or 60 s, whichever ends first
say "bounded search"
timeout "$limit" yosys-abc -c "read_aiger $out/pair.aig; strash; print_stats; bmc3 -F 6 -T 60; print_status" \
  > "$out/bmc.log" 2>&1
status=$?
[ $status -eq 124 ] && stop "bounded search timed out after $limit s"
sed -i 's/\x1b\[[0-9;]*m//g' "$out/bmc.log"
grep -E 'lat =|asserted|Status' "$out/bmc.log" | sed 's/^/proof:   /'
if grep -q '^Status = 0 ' "$out/bmc.log"; then
  stop "COUNTEREXAMPLE: the copy's search port differs from rtl/btb_l0.sv's" 1
fi
grep -q '^Status = -1 ' "$out/bmc.log" || stop "bounded search gave no status, see $out/bmc.log"

# Signal correspondence: the equivalences between the two copies that hold
# from the all-zero state, proved by induction, then what is left.
say "original against the copy, scorr and dprove"
timeout "$limit" yosys-abc -c "read_aiger $out/pair.aig; print_stats; scorr; print_stats; dprove; print_status" \
  > "$out/miter.log" 2>&1
status=$?
[ $status -eq 124 ] && stop "UNDECIDED: equivalence timed out after $limit s"
sed -i 's/\x1b\[[0-9;]*m//g' "$out/miter.log"
grep -E 'lat =|UNSAT|asserted|Status' "$out/miter.log" | sed 's/^/proof:   /'
if grep -q '^Status = 1 ' "$out/miter.log"; then
  stop "PROVED: the copy equals rtl/btb_l0.sv at the search port in every cycle" 0
fi
grep -q '^Status = 0 ' "$out/miter.log" && stop "COUNTEREXAMPLE: the copy's search port differs from rtl/btb_l0.sv's" 1
stop "UNDECIDED, see $out/miter.log"
