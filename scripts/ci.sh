#!/usr/bin/env bash
# Continuous integration checks
set -euo pipefail
out=build/ci
build=build/sram64
mkdir -p "$out"
started=$(date +%s)

step() {
  echo "ci: $* ($(( $(date +%s) - started )) s)"
}

# lock, design and bench, then mutants
step "sign-off function checks"
signoff run signoff/btb_sram64.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/function"

# Release 2.1's bench is no longer compared with the head's mutant by
# mutant (make mutants-compare). The script pairs mutants by their number
# in one draw, which holds only while both benches see the same RTL.
# Release 4.0 rewrites btb_l2 and changes btb_regs and the top, so the
# draws part, and the script cannot pair the unchanged modules alone. The
# sign-off's own mutant check above holds the head's bench to its floor.

# level-2 enable mutant, proved equal to the RTL
step "level-2 enable proof"
make prove-l2-enable

# level-0 invalidate check mutants of the default draw and of seed 11,
# proved equal to the RTL, side by side on two cores, in a session of
# their own beside the flow (8 cores), ended with the script
step "level-0 invalidate check proofs, in the background"
setsid make -j 2 prove-l0-clear prove-l0-clear-seed11 > "$out/l0_proofs.log" 2>&1 &
l0_proofs=$!
trap 'kill -- -"$l0_proofs" 2> /dev/null || true' EXIT

# four-state reset run
step "four-state reset run"
make xcheck

# flow at full size, through detailed routing and the ECO round
step "flow"
make eco

# flow results against the pending list
step "flow checks"
python3 scripts/check_flow.py --place $build/place_summary.rpt --route $build/route_summary.rpt \
  --drc $build/route_drc.rpt --wiring $build/route_wiring.rpt --pending signoff/pending --name btb_sram64
python3 scripts/check_flow.py --place $build/place_summary.rpt --route $build/eco_summary.rpt \
  --drc $build/eco_drc_check.rpt --wiring $build/eco_wiring.rpt --pending signoff/pending --name btb_sram64

# constraints and taps on the placed design
step "early sign-off"
signoff run signoff/btb_sram64.toml --early $build/place.def --out "$out/early"

# outline and pins against release 3.0, floorplan and scan targets
step "floorplan check"
make check-floorplan

# one shape list in the memory plan, design file, sign-off and constraints
step "memory plan shapes"
make check-shapes

# SLVT share of every stage's netlist
step "threshold-voltage mix"
make check-vt

# equivalence of the synthesized, placed and routed netlists with the RTL
step "equivalence"
make equivalence equivalence-place equivalence-route

step "level-0 invalidate check proofs, waiting"
l0_status=0
wait "$l0_proofs" || l0_status=$?
cat "$out/l0_proofs.log"
if [ "$l0_status" -ne 0 ]; then
  echo "ci: the level-0 invalidate check proofs failed (exit $l0_status)" >&2
  exit 1
fi

# scan shift through every chain, then the own checks on bad inputs
step "scan shift"
make check-scan

# the spare pool after the last layout stage (each stage has checked it too)
step "spare pool check"
python3 scripts/check_pool.py --dump $build/pool_downsize.tsv --plan $build/pool_spares.tsv \
  --config flow/btb/config.tcl --change flow/btb/spare_change.tsv

step "level-0 unit testbench"
make check-l0

step "self-test"
make selftest

step "done"
