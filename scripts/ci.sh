#!/usr/bin/env bash
# Continuous integration checks
set -euo pipefail
out=build/ci
mkdir -p "$out"
started=$(date +%s)

step() {
  echo "ci: $* ($(( $(date +%s) - started )) s)"
}

# lock, design and bench, then mutants
step "sign-off function checks"
signoff run signoff/btb_compact.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/function"

# level-2 enable mutant, proved equal to the RTL
step "level-2 enable proof"
make prove-l2-enable

# level-0 invalidate check mutants of the default draw and of seed 11,
# proved equal to the RTL, side by side on two cores, in a session of
# their own beside the mutant comparison (8 cores), ended with the script
step "level-0 invalidate check proofs, in the background"
setsid make -j 2 prove-l0-clear prove-l0-clear-seed11 > "$out/l0_proofs.log" 2>&1 &
l0_proofs=$!
trap 'kill -- -"$l0_proofs" 2> /dev/null || true' EXIT

# mutant by mutant against release 2.1's bench, on three draws
step "mutants against release 2.1's bench"
make mutants-compare MUTANT_CORES=8

step "level-0 invalidate check proofs, waiting"
l0_status=0
wait "$l0_proofs" || l0_status=$?
cat "$out/l0_proofs.log"
if [ "$l0_status" -ne 0 ]; then
  echo "ci: the level-0 invalidate check proofs failed (exit $l0_status)" >&2
  exit 1
fi

# four-state reset run
step "four-state reset run"
make xcheck

# flow at full size, through detailed routing and the ECO round
step "flow"
make eco

# flow results against the pending list
step "flow checks"
python3 scripts/check_flow.py --place build/compact/place_summary.rpt --route build/compact/route_summary.rpt \
  --drc build/compact/route_drc.rpt --wiring build/compact/route_wiring.rpt --pending signoff/pending
python3 scripts/check_flow.py --place build/compact/place_summary.rpt --route build/compact/eco_summary.rpt \
  --drc build/compact/eco_drc_check.rpt --wiring build/compact/eco_wiring.rpt --pending signoff/pending

# constraints and taps on the placed design
step "early sign-off"
signoff run signoff/btb_compact.toml --early build/compact/place.def --out "$out/early"

# outline and pins against release 1.1, floorplan and scan targets
step "floorplan check"
make check-floorplan

# SLVT share of every stage's netlist
step "threshold-voltage mix"
make check-vt

# equivalence of the synthesized, placed and routed netlists with the RTL
step "equivalence"
make equivalence equivalence-place equivalence-route

# Release 3.2: the patch on a copy, its bench, the ECO stages on 3.1's
# final database, and the ECO's netlist against the patched RTL
step "release 3.2 patch and bench"
make eco32-source
signoff run signoff/btb_eco32.toml --only lock,design,bench -j 4 --out "$out/eco32_function"
step "release 3.2 ECO stages"
make eco32-route
step "release 3.2 equivalence"
make eco32-equivalence

# scan shift through every chain, then the own checks on bad inputs
step "scan shift"
make check-scan
# the spare pool after the last layout stage (each stage has checked it too)
step "spare pool check"
python3 scripts/check_pool.py --dump build/compact/pool_downsize.tsv --plan build/compact/pool_spares.tsv \
  --config flow/btb/config.tcl --change flow/btb/spare_change.tsv
step "level-0 unit testbench"
make check-l0
step "self-test"
make selftest

step "done"
