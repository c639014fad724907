#!/usr/bin/env bash
# Memory release from the installed kit
set -euo pipefail

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
release=${1:-build/release}
withdrawn=fakeram7_256x256

# start from an empty release
rm -rf "$release"
mkdir -p "$release/lef" "$release/lib" "$release/verilog"

# copy each shape's LEF, Liberty and Verilog, all but the withdrawn one
count=0
for lef in "$platform"/lef/fakeram*.lef; do
  shape=$(basename "$lef" .lef)
  if [ "$shape" = "$withdrawn" ]; then
    echo "release: leaving out $shape (withdrawn)"
    continue
  fi
  lib="$platform/lib/NLDM/$shape.lib"
  if [ ! -f "$lib" ]; then
    echo "release: $shape has a LEF but no Liberty in the kit" >&2
    exit 1
  fi
  cp "$lef" "$release/lef/"
  cp "$lib" "$release/lib/"
  models=0
  for model in "$platform/verilog/$shape.v" "$platform/verilog/$shape.sv"; do
    if [ -f "$model" ]; then
      cp "$model" "$release/verilog/"
      models=$((models + 1))
    fi
  done
  if [ "$models" -eq 0 ]; then
    echo "release: $shape has no Verilog model in the kit" >&2
    exit 1
  fi
  count=$((count + 1))
done

# confirm that the withdrawn shape is gone and nothing else is missing
kit_shapes=$(ls "$platform"/lef/fakeram*.lef | wc -l)
if [ -e "$release/lef/$withdrawn.lef" ] || [ $((count + 1)) -ne "$kit_shapes" ]; then
  echo "release: expected $((kit_shapes - 1)) shapes, copied $count" >&2
  exit 1
fi
ls "$release/lef" | sed 's/\.lef$//' > "$release/shapes.txt"
echo "release: $count shapes in $release"
