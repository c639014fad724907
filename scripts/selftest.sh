#!/usr/bin/env bash
# Flow checks against bad inputs
set -uo pipefail

work=$1 release=$2 build=$3
: "${CLOCK_CMD:?selftest: CLOCK_CMD names no command}" "${GDS_CMD:?selftest: GDS_CMD names no command}" "${SCAN_SHIFT_CMD:?selftest: SCAN_SHIFT_CMD names no command}"
: "${PNR_CMD:?selftest: PNR_CMD names no command}" "${MACRO_LIB_DIR:?selftest: MACRO_LIB_DIR names no folder}"
rm -rf "$work"
mkdir -p "$work"
passed=0 failed=0

# expect a command to end as given: pass (0) or fail (non-zero)
expect() {
  local want=$1 label=$2
  shift 2
  "$@" > "$work/last.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "selftest: ok    $label (exit $status)"
    passed=$((passed + 1))
  else
    echo "selftest: WRONG $label (exit $status, wanted $want)"
    tail -n 5 "$work/last.log"
    failed=$((failed + 1))
  fi
}

# macro release stop
echo "selftest: macro release stop"
expect pass "netlist of the flow" python3 scripts/check_macros.py "$build/synth.v" "$release"
sed '0,/^  fakeram_256x64 /s//  fakeram7_256x256 /' "$build/synth.v" > "$work/withdrawn.v"
cmp -s "$build/synth.v" "$work/withdrawn.v" && { echo "selftest: WRONG no fakeram_256x64 instance to withdraw"; failed=$((failed + 1)); }
expect fail "netlist with fakeram7_256x256" python3 scripts/check_macros.py "$work/withdrawn.v" "$release"
grep -q "fakeram7_256x256" "$work/last.log" || { echo "selftest: WRONG the stop does not name the shape"; failed=$((failed + 1)); }
expect pass "RTL of the project" python3 scripts/check_macros.py --rtl "$release" rtl/*.sv
mkdir -p "$work/rtl_withdrawn"
sed 's/^  fakeram_256x64 u_ram (/  fakeram7_256x256 u_ram (/' rtl/sram_256x64.sv > "$work/rtl_withdrawn/sram_256x64.sv"
expect fail "RTL with fakeram7_256x256" python3 scripts/check_macros.py --rtl "$release" "$work/rtl_withdrawn/sram_256x64.sv"
grep -q "fakeram7_256x256 .*NOT IN THE RELEASE" "$work/last.log" || { echo "selftest: WRONG the RTL stop does not name the shape"; failed=$((failed + 1)); }

# floorplan check
echo "selftest: floorplan check"
floorplan_check() {
  python3 scripts/check_floorplan.py --def "$1" --config flow/btb/config.tcl --release "$release" --floorplan "$build/floorplan.rpt" \
    --reference views/3.0/btb.lef --order-reference views/2.1/btb.lef --die-goal 35204.5 --die-aspect 1.48 1.52
}
expect pass "placed design of the flow" floorplan_check "$build/place.def"
sed '0,/ fakeram_256x64 + FIXED \(.*\) FN + HALO/s// fakeram_256x64 + FIXED \1 S + HALO/' "$build/place.def" > "$work/rotated.def"
expect fail "DEF with a macro turned to R180" floorplan_check "$work/rotated.def"
grep -q "FAIL  macros in R0 or MY only" "$work/last.log" || { echo "selftest: WRONG the rotation was not the item that failed"; failed=$((failed + 1)); }
sed '0,/ SDFHx1_ASAP7_75t_L + PLACED/s// DFFHQNx1_ASAP7_75t_L + PLACED/' "$build/place.def" > "$work/plain_flop.def"
expect fail "DEF with a plain flip-flop" floorplan_check "$work/plain_flop.def"
grep -q "FAIL  every flip-flop is a scan flop" "$work/last.log" || { echo "selftest: WRONG the plain flop was not the item that failed"; failed=$((failed + 1)); }
awk '/^PINS/ {pins = 1} pins && /- up_valid / {moved = 1} moved && /PLACED|FIXED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( 1000 80000 )"); moved = 0} {print}' \
  "$build/place.def" > "$work/pin_side.def"
expect fail "DEF with up_valid on the west edge" floorplan_check "$work/pin_side.def"
grep -q "FAIL  pins on the edge of their interface: up_valid on the west edge" "$work/last.log" || { echo "selftest: WRONG the pin side was not the item that failed"; failed=$((failed + 1)); }
grep -q "FAIL  signal pins keep the order reference's edge, layer and order: .*up_valid on the west edge on M5, reference south on M5" "$work/last.log" \
  || { echo "selftest: WRONG the edge against release 2.2's abstract did not fail"; failed=$((failed + 1)); }

# two neighbouring north pins swapped: only their order against release 2.2's abstract differs
order_check() {
  python3 scripts/check_floorplan.py --def "$1" --config flow/btb/config.tcl --release "$release" \
    --order-reference views/2.1/btb.lef --items pins
}
expect pass "placed design of the flow, order only" order_check "$build/place.def"
python3 - "$build/place.def" "$work/pin_order.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
places = {}
for name in ("fe_blk0_addr[0]", "fe_blk0_addr[10]"):
    match = re.search(r"\n *- " + re.escape(name) + r" .*?\+ (?:PLACED|FIXED) (\( \d+ \d+ \))", text, re.S)
    assert match, f"no placed {name} pin"
    places[name] = (match.start(1), match.end(1), match[1])
(a0, a1, a), (b0, b1, b) = sorted(places.values())
text = text[:a0] + b + text[a1:b0] + a + text[b1:]
open(sys.argv[2], "w").write(text)
PY
expect fail "DEF with two north pins swapped" order_check "$work/pin_order.def"
grep -q "FAIL  signal pins keep the order reference's edge, layer and order: north edge order differs" "$work/last.log" && [ "$(grep -c FAIL "$work/last.log")" = 1 ] \
  || { echo "selftest: WRONG the pin order was not the item that failed"; failed=$((failed + 1)); }

sed 's/^\(ROW .* DO \)[0-9]* BY/\15000 BY/' "$build/place.def" > "$work/wide.def"
expect fail "DEF with rows 5000 sites wide" floorplan_check "$work/wide.def"
grep -q "FAIL  core 1.5:1 with the long side north" "$work/last.log" || { echo "selftest: WRONG the shape was not the item that failed"; failed=$((failed + 1)); }
python3 - "$build/place.def" "$work/large.def" <<'PY'
import sys
lines = [l for l in open(sys.argv[1]).read().split("\n")]
first = next(i for i, l in enumerate(lines) if l.startswith("ROW "))
count = len({l.split()[4] for l in lines if l.startswith("ROW ")})
sites = round((max(int(l.split()[3]) + 54 * int(l.split(" DO ")[1].split()[0]) for l in lines if l.startswith("ROW ")) - 2160) / 54)
lines = [l for l in lines if not l.startswith("ROW ")]
rows = [f"ROW ROW_{k} asap7sc7p5t 2160 {2160 + 270 * k} {'N' if k % 2 == 0 else 'FS'} DO {round(1.125 * sites)} BY 1 STEP 54 0 ;"
        for k in range(round(1.125 * count))]
lines[first:first] = rows
open(sys.argv[2], "w").write("\n".join(lines))
PY
expect fail "DEF with a core 1.125 times larger each way" floorplan_check "$work/large.def"
grep -q "FAIL  core inside the die" "$work/last.log" && ! grep -q "FAIL  core 1.5:1" "$work/last.log" || { echo "selftest: WRONG the core was not the item that failed"; failed=$((failed + 1)); }
grep -v '^ *- u_l2..u_bank3_way3..u_ram fakeram_256x64 ' "$build/place.def" > "$work/nineteen.def"
expect fail "DEF with u_l2/u_bank3_way3 left out" floorplan_check "$work/nineteen.def"
grep -q "FAIL  20 macros: 19" "$work/last.log" || { echo "selftest: WRONG the macro count was not the item that failed"; failed=$((failed + 1)); }

python3 - "$build/place.def" "$work/synchronizer_end.def" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
out = next(i for i, l in enumerate(lines) if "( PIN scan_out[7] )" in l)
buffer = re.search(r"\( (\S+) Y \)", lines[out])[1]
tail = next(i for i, l in enumerate(lines) if f"( {buffer} A )" in l)
first = next(i for i, l in enumerate(lines) if re.search(r"u_reg_reset\S*first\S* QN \)", l))
lines[tail] = lines[tail].replace(f" ( {buffer} A )", "")
lines[first] = lines[first].replace(" + USE SIGNAL", f" ( {buffer} A ) + USE SIGNAL")
open(sys.argv[2], "w").write("\n".join(lines))
PY
expect fail "DEF with chain 7 ending on a synchronizer's first stage" floorplan_check "$work/synchronizer_end.def"
grep -q "FAIL  no chain ends on a synchronizer" "$work/last.log" || { echo "selftest: WRONG the chain end was not the item that failed"; failed=$((failed + 1)); }

# floorplan against release 3.0's abstract
echo "selftest: floorplan against release 3.0's abstract"
reference_check() {
  python3 scripts/check_floorplan.py --def "$1" --config flow/btb/config.tcl --release "$release" \
    --reference views/3.0/btb.lef --items outline,pins --die-goal 35204.5 --die-aspect 1.48 1.52
}
expect pass "placed design of the flow" reference_check "$build/place.def"
python3 - "$build/place.def" "$work/pin_track.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(\n *- up_valid .*?\+ (?:PLACED|FIXED) \( )(\d+)", lambda m: m[1] + str(int(m[2]) + 48), text, count=1, flags=re.S)
assert count == 1, "no placed up_valid pin"
open(sys.argv[2], "w").write(text)
PY
expect fail "DEF with up_valid one track east" reference_check "$work/pin_track.def"
grep -q "FAIL  signal pins on the reference's layer and rectangle: .* 1 differ: up_valid " "$work/last.log" && [ "$(grep -c FAIL "$work/last.log")" = 1 ] \
  || { echo "selftest: WRONG the moved pin was not the item that failed"; failed=$((failed + 1)); }
sed 's/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;/DIEAREA ( 0 0 ) ( 241056 162270 ) ;/' "$build/place.def" > "$work/die.def"
expect fail "DEF with release 2.2's die, 241.056 x 162.270 um" reference_check "$work/die.def"
grep -q "FAIL  die as in the reference" "$work/last.log" && grep -q "FAIL  die within 35204.5 um2: 241.056 x 162.270 um = 39116.2 um2" "$work/last.log" \
  && [ "$(grep -c FAIL "$work/last.log")" = 2 ] || { echo "selftest: WRONG the die was not the item that failed"; failed=$((failed + 1)); }
sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \2 \1 ) ;/' "$build/place.def" > "$work/die_turned.def"
expect fail "DEF with the die turned, long side east" reference_check "$work/die_turned.def"
grep -q "FAIL  die 1.48 to 1.52 wide over high, long side north: 0.66" "$work/last.log" \
  || { echo "selftest: WRONG the die's shape was not an item that failed"; failed=$((failed + 1)); }
python3 - "$build/place.def" "$work/pin_missing.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\n *- scan_out\[3\] .*?;", "", text, count=1, flags=re.S)
assert count == 1, "no scan_out[3] pin"
open(sys.argv[2], "w").write(text)
PY
expect fail "DEF without scan_out[3]" reference_check "$work/pin_missing.def"
grep -q "FAIL  the reference's signal pins, none missing or added: missing 1: scan_out\[3\]" "$work/last.log" \
  || { echo "selftest: WRONG the missing pin was not the item that failed"; failed=$((failed + 1)); }
python3 - "$build/place.def" "$work/supply_strap.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"^ *- VDD .*?\+ USE POWER", text, re.M | re.S).start()
strap = re.compile(r"((?:NEW|\+ ROUTED) M9 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)")
match = strap.search(text, start)
assert match, "no VDD strap on M9"
moved = f"{match[1]}{int(match[2]) + 80}{match[3]}{int(match[4]) + 80}"
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
PY
expect fail "DEF with a VDD strap on M9 one track east" reference_check "$work/supply_strap.def"
grep -q "FAIL  supply pins as the reference's M9 straps: VDD [0-9]* against [0-9]*, missing M9 " "$work/last.log" && [ "$(grep -c FAIL "$work/last.log")" = 1 ] \
  || { echo "selftest: WRONG the moved strap was not the item that failed"; failed=$((failed + 1)); }

# pin table of the integration notes: a pin moved to another edge stops it
echo "selftest: pin table"
expect pass "release 3.0's abstract against release 2.2's" python3 scripts/pin_table.py --new views/3.0/btb.lef \
  --old views/2.1/btb.lef --new-name 3.0 --old-name 2.2
python3 - views/3.0/btb.lef "$work/pin_edge.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"PIN up_valid\b.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
assert pin, "no up_valid pin"
# the same shape at the west edge, at the middle of its height
west = f"RECT  0 76.638 0.084 76.662 ;"
text = text[:pin.start(1) - len("RECT  ")] + west + text[pin.end(4) + 2:]
open(sys.argv[2], "w").write(text)
PY
expect fail "abstract with up_valid on the west edge" python3 scripts/pin_table.py --new "$work/pin_edge.lef" \
  --old views/2.1/btb.lef --new-name 3.0 --old-name 2.2
grep -q "pin_table: up_valid moved from the south edge on M5 to the west edge on M5" "$work/last.log" \
  || { echo "selftest: WRONG the moved pin was not what stopped the table"; failed=$((failed + 1)); }

# synthesis summary, flavour share
echo "selftest: flavour share"
printf '    1000 100.0 cells\n     700 70.0 INVx1_ASAP7_75t_L\n     300 30.0 INVx1_ASAP7_75t_SL\n' > "$work/slvt.log"
expect fail "30% SLVT" python3 scripts/synth_summary.py "$work/slvt.log" "$work/slvt.rpt" "$work/slvt_excerpt.log"

# threshold-voltage mix
echo "selftest: threshold-voltage mix"
expect pass "netlist of the flow" python3 scripts/vt_mix.py "$build/synth.v"
python3 - "$work" <<'PY'
import sys
work = sys.argv[1]
aside = ["fakeram_256x64 u_ram", "TAPCELL_ASAP7_75t_L u_tap0", "TAPCELL_ASAP7_75t_L u_tap1",
         "TIEHIx1_ASAP7_75t_L u_tie0", "TIELOx1_ASAP7_75t_SL u_tie1", "FILLER_ASAP7_75t_SL u_fill0",
         "FILLERxp5_ASAP7_75t_SL u_fill1"]

def cells(slvt, total):
    return [f"INVx1_ASAP7_75t_{'SL' if k < slvt else 'L'} \\u_l0/inv[{k}] " for k in range(total)]

def verilog(path, instances):
    body = "".join(f"  {line} (\n    .A(a),\n    .Y()\n  );\n" for line in instances)
    open(path, "w").write(f"module mix (a);\n  input a;\n  wire \\u_l0/n[3] ;\n{body}endmodule\n")

def placed(path, instances):
    body = "".join(f"    - {line.split()[1].lstrip(chr(92))} {line.split()[0]} + PLACED ( 0 0 ) N ;\n" for line in instances)
    open(path, "w").write(f"VERSION 5.8 ;\nDESIGN mix ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                          f"COMPONENTS {len(instances)} ;\n{body}END COMPONENTS\nEND DESIGN\n")

for share in (26, 25, 24):
    verilog(f"{work}/slvt{share}.v", cells(share, 100) + aside)
verilog(f"{work}/no_cells.v", aside)
placed(f"{work}/slvt24.def", cells(24, 100) + aside)
text = open(f"{work}/slvt24.def").read().replace("    - u_l0/inv[50] ", "    u_l0/inv[50] ", 1)
open(f"{work}/bad_line.def", "w").write(text)
PY
expect fail "netlist with 26% SLVT" python3 scripts/vt_mix.py "$work/slvt26.v"
grep -q "100 standard cells, LVT 74 (74.0%), SLVT 26 (26.0%)" "$work/last.log" && grep -q "FAIL, SLVT is 26.0%" "$work/last.log" \
  || { echo "selftest: WRONG the 26% share was not what failed"; failed=$((failed + 1)); }
expect pass "netlist with 25% SLVT" python3 scripts/vt_mix.py "$work/slvt25.v"
expect pass "netlist with 24% SLVT" python3 scripts/vt_mix.py "$work/slvt24.v"
expect pass "DEF with 24% SLVT" python3 scripts/vt_mix.py "$work/slvt24.def"
grep -q "100 standard cells" "$work/last.log" || { echo "selftest: WRONG the DEF count is not 100"; failed=$((failed + 1)); }
expect fail "DEF with an unparseable COMPONENTS line" python3 scripts/vt_mix.py "$work/bad_line.def"
grep -q "cannot parse the COMPONENTS entry 'u_l0/inv\[50\] " "$work/last.log" || { echo "selftest: WRONG the bad line was not what failed"; failed=$((failed + 1)); }
expect fail "netlist without standard cells" python3 scripts/vt_mix.py "$work/no_cells.v"
grep -q "FAIL, no standard cell found" "$work/last.log" || { echo "selftest: WRONG the empty netlist was not what failed"; failed=$((failed + 1)); }

# stages rerun by content only
echo "selftest: stage sums"
echo one > "$work/input.txt"
stage_says() {
  scripts/stage.sh demo "$work" --in "$work/input.txt" --out "$work/output.txt" -- \
    cp "$work/input.txt" "$work/output.txt" | grep -q "$1"
}
stage_says "done in"
expect pass "second run is skipped" stage_says "up to date"
touch "$work/input.txt"
expect pass "a new date alone is skipped" stage_says "up to date"
echo two > "$work/input.txt"
expect pass "new content runs again" stage_says "done in"

# clock check, on the tree of the clock-tree stage
echo "selftest: clock check"
clock_check() {
  DEF=$1 CORNER=slow REPORT="$work/clocks.rpt" $CLOCK_CMD scripts/clock_report.tcl
}
expect pass "built trees of the flow" clock_check "$build/cts.def"
expect fail "placed design, no tree" clock_check "$build/place.def"
grep -q "FAIL  .* has no built tree" "$work/last.log" || { echo "selftest: WRONG the missing tree was not the item that failed"; failed=$((failed + 1)); }
python3 - "$build/cts.def" "$work/early_register.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = r"( u_upd\/up_ready$_DFFE_PP_ CLK )"
start = text.index(pin)
text = text[:start] + text[start + len(pin) + 1:]
root = re.search(r"^\s*- clk \( PIN clk \)", text, re.M)
text = text[:root.end()] + " " + pin + text[root.end():]
open(sys.argv[2], "w").write(text)
PY
expect fail "port register moved onto the clock root" clock_check "$work/early_register.def"
grep -q "FAIL  clk .* port registers .* at u_upd/up_ready" "$work/last.log" || { echo "selftest: WRONG the early port register was not the item that failed"; failed=$((failed + 1)); }

# path report, on the ECO stage's extraction
echo "selftest: path report"
path_report() {
  DEF=$1 SPEF="$build/eco_route.spef" CORNER=slow REPORT="$work/paths.rpt" $CLOCK_CMD scripts/paths.tcl
}
expect pass "routed design of the flow" path_report "$build/final.def"
sed 's#u_fa\\/fa#u_fa\\/pc#g' "$build/final.def" > "$work/renamed_fa.def"
expect fail "DEF with the FA registers renamed" path_report "$work/renamed_fa.def"
grep -q "FAIL  no cells match u_fa/fa" "$work/last.log" || { echo "selftest: WRONG the missing FA was not what failed"; failed=$((failed + 1)); }

# GDS merge, which must stop at a cell without layout
echo "selftest: GDS merge"
platform=$FLOW_HOME/platforms/asap7
shapes=$(sed -n 's/^set macro_shapes {\(.*\)}$/\1/p' flow/btb/config.tcl)
merge() {
  $GDS_CMD -r scripts/merge_gds.py -rd design="$build/final.def" -rd out="$work/final.gds" \
    -rd tech="$platform/KLayout/asap7.lyt" -rd allow_empty="$1" \
    -rd lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(for shape in $shapes; do realpath "$release/lef/$shape.lef"; done | tr '\n' ' ')" \
    -rd cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
}
expect pass "final layout, macros allowed empty" merge "$(echo $shapes | tr ' ' '|')"
expect fail "final layout, no empty cell allowed" merge "none"
grep -q "gds: FAILED, $(echo $shapes | wc -w) cells have no layout" "$work/last.log" || { echo "selftest: WRONG the empty macros were not what stopped the merge"; failed=$((failed + 1)); }

# four-state reset run
echo "selftest: four-state reset run"
expect pass "RTL of the project" make -s xcheck BUILD_DIR="$work/xcheck_good"
mkdir -p "$work/rtl_bad"
cp rtl/*.sv "$work/rtl_bad/"
sed -i '0,/      rp_ack <= 1.b0;/s//      rp_ack <= 1'"'"'bx;/' "$work/rtl_bad/btb_regs.sv"
cmp -s rtl/btb_regs.sv "$work/rtl_bad/btb_regs.sv" && { echo "selftest: WRONG the bad RTL was not made"; failed=$((failed + 1)); }
bad_rtl="$work/rtl_bad/btb_pkg.sv $(ls "$work"/rtl_bad/*.sv | grep -v btb_pkg.sv | tr '\n' ' ')"
expect fail "RTL whose rp_ack resets to unknown" make -s xcheck BUILD_DIR="$work/xcheck_bad" RTL="$bad_rtl"
grep -q "with an unknown control output" "$work/last.log" && ! grep -q " 0 with an unknown control output" "$work/last.log" || { echo "selftest: WRONG the unknown rp_ack was not what failed"; failed=$((failed + 1)); }

# scan shift of the routed chains
echo "selftest: scan shift"
scan_shift() {
  $SCAN_SHIFT_CMD "$@"
}
expect pass "chains of the routed netlist" scan_shift "$build/final.v" "$work/scan_good"
expect fail "netlist with an SI pin of chain 3 tied low" scan_shift "$build/final.v" "$work/scan_si" --break SI --chain 3
grep -q "^scan: chain 3: BROKEN" "$work/last.log" && [ "$(grep -c '^scan: [0-7] .*FAIL' "$work/last.log")" = 1 ] && grep -q '^scan: 3 .*FAIL' "$work/last.log" \
  || { echo "selftest: WRONG chain 3 was not the chain that failed"; failed=$((failed + 1)); }
expect fail "netlist with an SE pin of chain 5 tied low" scan_shift "$build/final.v" "$work/scan_se" --break SE --chain 5
[ "$(grep -c '^scan: [0-7] .*FAIL' "$work/last.log")" = 1 ] && grep -q '^scan: 5 .*FAIL first mismatch' "$work/last.log" \
  || { echo "selftest: WRONG chain 5 was not the chain that failed"; failed=$((failed + 1)); }

expect pass "chains with release 4.0's parity" scan_shift "$build/final.v" "$work/scan_parity" --parity nnnnnnnn
expect fail "chain 7 expected inverting" scan_shift "$build/final.v" "$work/scan_parity_bad" --parity nnnnnnni
grep -q "^scan: chain 7 parity CHANGED" "$work/last.log" && [ "$(grep -c 'parity CHANGED' "$work/last.log")" = 1 ] \
  || { echo "selftest: WRONG chain 7's parity was not what failed"; failed=$((failed + 1)); }

# floorplan items left to another layout
echo "selftest: floorplan item groups"
expect pass "oversized core, utilization and outline left out" python3 scripts/check_floorplan.py --def "$work/large.def" \
  --config flow/btb/config.tcl --release "$release" --items macros,pins,layers,scan
grep -q "SKIP  utilization within" "$work/last.log" || { echo "selftest: WRONG the utilization item was not left out"; failed=$((failed + 1)); }
expect fail "unknown item group" python3 scripts/check_floorplan.py --def "$build/place.def" \
  --config flow/btb/config.tcl --release "$release" --items utilisation

# routing blockage of the abstract
echo "selftest: abstract blockage"
tech=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
expect pass "committed abstract" python3 scripts/lef_blockage.py views/1.1/btb.lef --tech "$tech" --layers M1-M7 --check
python3 - views/1.1/btb.lef "$work/closed_pin.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"PIN up_valid\n.*?LAYER (M\d) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
layer, x0, y0, x1, y1 = pin[1], *map(float, pin.groups()[1:])
head, obs = text.split("\n  OBS\n", 1)
obs = obs.replace(f"LAYER {layer} ;\n", f"LAYER {layer} ;\n      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1 + 0.2:.3f} ;\n", 1)
open(sys.argv[2], "w").write(head + "\n  OBS\n" + obs)
PY
expect fail "abstract with a blockage over up_valid" python3 scripts/lef_blockage.py "$work/closed_pin.lef" --tech "$tech" --layers M1-M7 --check
grep -q "FAIL pin up_valid on M5 is closed by a blockage" "$work/last.log" && [ "$(grep -c 'FAIL' "$work/last.log")" = 1 ] \
  || { echo "selftest: WRONG up_valid was not the pin that failed"; failed=$((failed + 1)); }

# four-state reset check with a gate that reset cannot open
echo "selftest: four-state reset check"
mkdir -p "$work/rtl_gate"
cp rtl/*.sv "$work/rtl_gate/"
sed -i 's/\.enable      (control_enable || reset),/.enable      (control_enable),/' "$work/rtl_gate/btb_l2.sv"
if grep -q "(control_enable)," "$work/rtl_gate/btb_l2.sv"; then
  gate_rtl="$work/rtl_gate/btb_pkg.sv $(ls "$work"/rtl_gate/*.sv | grep -v btb_pkg.sv | tr '\n' ' ')"
  expect fail "level-2 bank gates without reset" make -s xcheck RTL="$gate_rtl" BUILD_DIR="$work/xcheck_gate"
  grep -q "kept an old value through reset" "$work/last.log" \
    || { echo "selftest: WRONG the lost reset was not what failed"; failed=$((failed + 1)); }
else
  echo "selftest: WRONG the level-2 bank gate's enable was not found to break"; failed=$((failed + 1))
fi

# level-2 enable proof on a bank 2 enable that the bench catches
echo "selftest: level-2 enable proof"
expect fail "bank 2 enable without its queue count" bash scripts/proof/prove_l2_enable.sh failing "$work/proof"
grep -q "^proof: COUNTEREXAMPLE" "$work/last.log" || { echo "selftest: WRONG the proof did not end in a counterexample"; failed=$((failed + 1)); }

# level-0 invalidate check proof on a change of the same term that the bench catches
echo "selftest: level-0 invalidate check proof"
expect fail "entry 0's valid bit read as 0 in the invalidate check" bash scripts/proof/prove_l0_clear.sh failing "$work/proof"
grep -q "^proof: COUNTEREXAMPLE" "$work/last.log" || { echo "selftest: WRONG the proof did not end in a counterexample"; failed=$((failed + 1)); }

# power breakdown of the committed fixture
echo "selftest: power breakdown"
power_breakdown() {
  python3 scripts/power_breakdown.py --instances "$1" --activity "$2" --netlist "$3" --out "$4"
}
fixture=tests/cases/power_breakdown
instances=$fixture/instances.tsv activity=$fixture/activity.tcl
expect pass "power results of the fixture" power_breakdown "$instances" "$activity" "$fixture/final.v" "$work/power_fixture.rpt"
while read -r figure; do
  grep -Eq "$figure" "$work/power_fixture.rpt" \
    || { echo "selftest: WRONG the fixture breakdown has no line matching '$figure'"; failed=$((failed + 1)); }
done <<'EOF'
^Total power 0\.200 mW, of which 0\.200 mW in 17 cells and macros\.$
^total +0\.030 +0\.006 +0\.001 +0\.004 +0\.005 +0\.154 +0\.200$
^clk +4 +2 +50\.0 +0$
^u_l0/entry\[0\]\.u_gate/u_icg +clk +2 +0\.250 +0\.250 +0\.001$
^u_upd/toggle +clk +1 +0\.001 +0\.0040$
^u_l1/u_copy_a_way0/u_ram +fakeram_256x64 +clk +1\.000 +0\.154 +0\.300 +0\.002$
EOF

# cut a flop's row inside its last number, which still reads as a number
row=$(grep -n -m1 $'\tSDF' "$instances" | cut -d: -f1)
{ head -n $((row - 1)) "$instances"; sed -n "${row}p" "$instances" | head -c -5; } > "$work/cut_instances.tsv"
expect fail "instance table cut inside a row" \
  power_breakdown "$work/cut_instances.tsv" "$activity" "$fixture/final.v" "$work/power_bad.rpt"
grep -q "cut_instances.tsv:$row: row without a line end" "$work/last.log" \
  || { echo "selftest: WRONG the cut row was not what failed"; failed=$((failed + 1)); }

# drop the CLK line of one flop from the activity
line=$(grep -n -m1 '\\\$_[A-Z0-9_]*_\.CLK)"' "$activity" | cut -d: -f1)
sed "${line:-0}d" "$activity" > "$work/no_flop_clock.tcl"
expect fail "activity without one flop's CLK" \
  power_breakdown "$instances" "$work/no_flop_clock.tcl" "$fixture/final.v" "$work/power_bad.rpt"
grep -q "no_flop_clock.tcl: no activity for flop .* pin CLK" "$work/last.log" \
  || { echo "selftest: WRONG the missing flop pin was not what failed"; failed=$((failed + 1)); }

# power breakdown of a sign-off run, when one is named
if [ -n "${POWER_DIR:-}" ]; then
  expect pass "power results of $POWER_DIR" power_breakdown "$POWER_DIR/power/instances.tsv" \
    "$POWER_DIR/activity/activity.tcl" "$build/final.v" "$work/power.rpt"
  grep -q "^Power by unit and kind, mW" "$work/power.rpt" && grep -q "^SRAM macros" "$work/power.rpt" \
    || { echo "selftest: WRONG the breakdown of $POWER_DIR has no unit table or no SRAM table"; failed=$((failed + 1)); }
else
  echo "selftest: POWER_DIR names no sign-off folder, so the power breakdown was checked on the fixture only"
fi

# mutant comparison of two benches
echo "selftest: mutant comparison"
fixture=tests/cases/compare_mutants
sed 's/^0,all,survived,,/0,all,caught,test=level0,/' "$fixture/old.csv" > "$work/mutants_gained.csv"
expect pass "new bench that catches one more mutant" \
  python3 scripts/compare_mutants.py --pair fixture "$fixture/old.csv" "$work/mutants_gained.csv"
grep -q "newly caught 0 (test=level0)" "$work/last.log" \
  || { echo "selftest: WRONG the gained catch was not reported"; failed=$((failed + 1)); }
sed 's/^0,all,survived,,/0,all,caught,test=level0,/; s/^1,all,caught,test=level1,/1,all,survived,,/' \
  "$fixture/old.csv" > "$work/mutants_lost.csv"
expect fail "new bench that loses a catch and gains another" \
  python3 scripts/compare_mutants.py --pair fixture "$fixture/old.csv" "$work/mutants_lost.csv"
grep -q "FAIL mutant 1 caught by the old bench (test=level1) is survived with the new one" "$work/last.log" \
  || { echo "selftest: WRONG the lost catch was not what failed"; failed=$((failed + 1)); }
sed 's/u_pq.f5_l1_check stuck at 1/u_pq.f5_l1_check stuck at 0/' "$fixture/old.csv" > "$work/mutants_other_draw.csv"
expect fail "new bench on another draw" \
  python3 scripts/compare_mutants.py --pair fixture "$fixture/old.csv" "$work/mutants_other_draw.csv"
grep -q "FAIL mutant 1 differs between the files" "$work/last.log" \
  || { echo "selftest: WRONG the other draw was not what failed"; failed=$((failed + 1)); }
grep -v '^1,' "$fixture/old.csv" > "$work/mutants_missing.csv"
expect fail "new bench's file without a mutant that the old bench caught" \
  python3 scripts/compare_mutants.py --pair fixture "$fixture/old.csv" "$work/mutants_missing.csv"
grep -q "FAIL mutant 1 is only in the old file (caught), so its catch cannot be compared" "$work/last.log" \
  || { echo "selftest: WRONG the missing mutant was not what failed"; failed=$((failed + 1)); }
sed 's/^0,all,survived,,/0,all,set aside,,/' "$fixture/old.csv" > "$work/mutants_set_aside.csv"
expect pass "new bench's file with a survivor set aside" \
  python3 scripts/compare_mutants.py --pair fixture "$fixture/old.csv" "$work/mutants_set_aside.csv"
grep -q "note mutant 0 is survived in the old file and set aside in the new one" "$work/last.log" \
  || { echo "selftest: WRONG the set-aside survivor was not noted"; failed=$((failed + 1)); }
expect pass "same file, verdicts equal" \
  python3 scripts/compare_mutants.py --equal --pair fixture "$fixture/old.csv" "$fixture/old.csv"
expect fail "survivor set aside, verdicts equal wanted" \
  python3 scripts/compare_mutants.py --equal --pair fixture "$fixture/old.csv" "$work/mutants_set_aside.csv"
grep -q "FAIL mutant 0 is survived in the old file and set aside in the new one" "$work/last.log" \
  || { echo "selftest: WRONG the changed verdict was not what failed"; failed=$((failed + 1)); }

# spare pool check, on the placed design's dump against the spares stage's plan
echo "selftest: spare pool check"
pool_check() {
  python3 scripts/check_pool.py --dump "$1" --plan "$build/pool_spares.tsv" --config flow/btb/config.tcl \
    --change flow/btb/spare_change.tsv
}
pool=$build/pool_place.tsv
expect pass "placed design of the flow" pool_check "$pool"
# a cluster without one of its NAND2s: the spare line and its pin lines go
grep -v -P '^(spare|pin)\tspare_north_03_nand2_1\t' "$pool" > "$work/pool_missing.tsv"
expect fail "cluster with a missing cell" pool_check "$work/pool_missing.tsv"
grep -q "FAIL  every planned spare is there (.*): spare_north_03_nand2_1" "$work/last.log" && \
  grep -q "FAIL  each of .* clusters holds the mix: spare_north_03 has 1 nand2" "$work/last.log" \
  || { echo "selftest: WRONG the missing cell was not what failed"; failed=$((failed + 1)); }
# one input of a logic spare off its tie
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "pin" && $2 == "spare_south_02_aoi22_0" && $3 == "B1" {$5 = "-"; $6 = "-"; $7 = "-"} {print}' \
  "$pool" > "$work/pool_floating.tsv"
expect fail "logic spare with a floating input" pool_check "$work/pool_floating.tsv"
grep -q "FAIL  logic spares: .*spare_south_02_aoi22_0 B1 is on -, not a TIEHI" "$work/last.log" \
  || { echo "selftest: WRONG the floating input was not what failed"; failed=$((failed + 1)); }
# a logic spare that a repair sized up
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "spare" && $2 == "spare_channel2_01_nor2_0" {$3 = "NOR2x2_ASAP7_75t_L"} {print}' \
  "$pool" > "$work/pool_resized.tsv"
expect fail "logic spare resized" pool_check "$work/pool_resized.tsv"
grep -q "FAIL  each spare keeps its planned master, place and orientation: spare_channel2_01_nor2_0 master NOR2x1_ASAP7_75t_L -> NOR2x2_ASAP7_75t_L" \
  "$work/last.log" || { echo "selftest: WRONG the resized spare was not what failed"; failed=$((failed + 1)); }
# a spare flop whose D a change put on a signal of the design
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "pin" && $2 == "spare_north_10_sdfh_1" && $3 == "D" {$5 = "_39807_"; $6 = "_65136_:INVx1_ASAP7_75t_L:Y"} {print}' \
  "$pool" > "$work/pool_flop_d.tsv"
expect fail "spare flop with its D on a signal" pool_check "$work/pool_flop_d.tsv"
grep -q "FAIL  spare flops: .*spare_north_10_sdfh_1 D is on _65136_:INVx1_ASAP7_75t_L:Y, not a TIELO" "$work/last.log" \
  || { echo "selftest: WRONG the flop's D was not what failed"; failed=$((failed + 1)); }
# a line cut short
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "spare" && !cut {NF = 5; cut = 1} {print}' "$pool" > "$work/pool_cut.tsv"
expect fail "dump with a line cut short" pool_check "$work/pool_cut.tsv"
grep -q "cannot read the line" "$work/last.log" || { echo "selftest: WRONG the cut line was not what failed"; failed=$((failed + 1)); }
# a planned change whose tap names no register or net (a wire that synthesis does not keep)
sed 's|u_pq/l2_override:D$|u_pq/l2_stands|' flow/btb/spare_change.tsv > "$work/change_unnamed.tsv"
expect fail "planned change with a tap that names nothing" python3 scripts/check_pool.py --dump "$pool" \
  --plan "$build/pool_spares.tsv" --config flow/btb/config.tcl --change "$work/change_unnamed.tsv"
grep -q "FAIL  each tap names a register, a register's pin or a net (.*): tap u_pq/l2_stands names no register or net" \
  "$work/last.log" || { echo "selftest: WRONG the unnamed tap was not what failed"; failed=$((failed + 1)); }
# a tap written as a cell name that synthesis numbered
sed 's|u_pq/l2_override:D$|_70762_|' flow/btb/spare_change.tsv > "$work/change_numbered.tsv"
expect fail "planned change with a numbered cell as a tap" python3 scripts/check_pool.py --dump "$pool" \
  --plan "$build/pool_spares.tsv" --config flow/btb/config.tcl --change "$work/change_numbered.tsv"
grep -q "tap _70762_ is a name that synthesis numbered" "$work/last.log" \
  || { echo "selftest: WRONG the numbered tap was not what failed"; failed=$((failed + 1)); }
# a dump without the registers' pins and nets
grep -v -P '^(term|net)\t' "$pool" > "$work/pool_no_nets.tsv"
expect fail "dump without the registers' pins" pool_check "$work/pool_no_nets.tsv"
grep -q "tap u_pq/l2_override:D needs the registers' pins, and the dump has none" "$work/last.log" \
  || { echo "selftest: WRONG the missing pins were not what failed"; failed=$((failed + 1)); }
# a spare flop whose scan enable arrives inverted
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "path" && $2 == "spare_north_05_sdfh_0" && $3 == "SE" {$4 = "INVx4_ASAP7_75t_L"} {print}' \
  "$pool" > "$work/pool_se_inverted.tsv"
expect fail "spare flop with its scan enable inverted" pool_check "$work/pool_se_inverted.tsv"
grep -q "FAIL  spare flops: .*spare_north_05_sdfh_0 SE reaches port:scan_en inverted" "$work/last.log" \
  || { echo "selftest: WRONG the inverted scan enable was not what failed"; failed=$((failed + 1)); }
# a spare flop whose QN reaches the chain through one inverter
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "chain" && $2 == "spare_north_05_sdfh_0" {$3 = "inverter:INVx1_ASAP7_75t_L," $3 ":inverted"} {print}' \
  "$pool" > "$work/pool_chain_inverted.tsv"
expect fail "spare flop with one inverter on its chain net" pool_check "$work/pool_chain_inverted.tsv"
grep -q "FAIL  spare flops: .*spare_north_05_sdfh_0 QN reaches .* through an odd number of inverters" "$work/last.log" \
  || { echo "selftest: WRONG the inverted chain was not what failed"; failed=$((failed + 1)); }

# power of the spare pool, on the committed fixture
echo "selftest: pool power"
fixture=tests/cases/pool_power/instances.tsv
expect pass "fixture with spares" python3 scripts/pool_power.py "$fixture"
grep -q "^spare flops        1       1.50" "$work/last.log" || { echo "selftest: WRONG the spare flop's power was not summed"; failed=$((failed + 1)); }
grep -v "^spare_" "$fixture" > "$work/power_no_spares.tsv"
expect fail "power without a spare" python3 scripts/pool_power.py "$work/power_no_spares.tsv"
sed '3s/\t[^\t]*$//' "$fixture" > "$work/power_cut.tsv"
expect fail "power with a row cut short" python3 scripts/pool_power.py "$work/power_cut.tsv"

# band's memory plan, on the floorplan with one 256x128 added
echo "selftest: band's memory plan"
mkdir -p "$work/plan_good" "$work/plan_bad"
ln -s "$(realpath "$build/floorplan.odb")" "$work/plan_good/floorplan.odb"
expect pass "band on the floorplan of the flow" env BUILD_DIR="$work/plan_good" $PNR_CMD -threads 4 flow/btb/macros.tcl
cat > "$work/plan_bad/add_macro.tcl" <<'TCL'
read_db $::env(FLOORPLAN)
read_lef $::env(MACRO_LEF)
set master [[ord::get_db] findMaster fakeram_256x128]
if {$master eq "NULL"} { error "no fakeram_256x128 in $::env(MACRO_LEF)" }
odb::dbInst_create [ord::get_db_block] $master spare_ram_256x128
write_db $::env(BUILD_DIR)/floorplan.odb
TCL
expect pass "floorplan with a fakeram_256x128 added" env FLOORPLAN="$build/floorplan.odb" BUILD_DIR="$work/plan_bad" \
  MACRO_LEF="$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef" $PNR_CMD "$work/plan_bad/add_macro.tcl"
expect fail "band on that floorplan" env BUILD_DIR="$work/plan_bad" $PNR_CMD -threads 4 flow/btb/macros.tcl
grep -q "macros: spare_ram_256x128 is a fakeram_256x128, which the memory plan does not use" "$work/last.log" \
  || { echo "selftest: WRONG the 256x128 was not what stopped the band"; failed=$((failed + 1)); }

# one shape list in the plan, design file, sign-off, views and derates
echo "selftest: shape lists"
shape_check() {
  python3 scripts/check_shapes.py --config flow/btb/config.tcl --design design.json --signoff "$1" \
    --release "$release" --macro-libs "$MACRO_LIB_DIR" --sdc "${@:2}"
}
expect pass "files of the project" shape_check signoff/btb_sram64.toml constraints/*.sdc
{ cat signoff/btb_sram64.toml; printf '\n[[macro]]\nname = "fakeram_256x128"\nlef = "%s"\nlib = { typical = "%s" }\n' \
  "$release/lef/fakeram_256x128.lef" "$release/lib/fakeram_256x128.lib"; } > "$work/two_shapes.toml"
expect fail "sign-off with a second macro, fakeram_256x128" shape_check "$work/two_shapes.toml" constraints/*.sdc
grep -q "FAIL  $work/two_shapes.toml lists fakeram_256x64 fakeram_256x128, the plan fakeram_256x64" "$work/last.log" \
  || { echo "selftest: WRONG the second macro was not what failed"; failed=$((failed + 1)); }
sed 's#\[get_lib_cells \*/fakeram_\*\]#[get_lib_cells */fakeram_256x128]#' constraints/btb_func.sdc > "$work/derate_128.sdc"
expect fail "SDC whose SRAM derate takes the 256x128 alone" shape_check signoff/btb_sram64.toml "$work/derate_128.sdc"
grep -q "FAIL  $work/derate_128.sdc: no early cell derate on fakeram_256x64" "$work/last.log" \
  || { echo "selftest: WRONG the derate was not what failed"; failed=$((failed + 1)); }

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
