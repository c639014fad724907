#!/usr/bin/env bash
# Scan shift check of a routed netlist
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scan_shift.sh NETLIST BUILD_DIR [--break SI|SE --chain N]" >&2
  exit 2
fi
: "${FLOW_HOME:?scan_shift: FLOW_HOME is not set}"
netlist=$1 build=$2
shift 2

# run four-state, on four threads at most
simulator=${SIMULATOR:-poppy}
sim_cmd="$simulator sim --threads 4 -f {files} --top {top}"
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

python3 "$(dirname "$0")/../scripts/scan_shift.py" "$netlist" "$build" --sim-cmd "$sim_cmd" --kit-models "$kit_models" "$@"
