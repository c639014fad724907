#!/usr/bin/env bash
# Content-checked flow stage
set -euo pipefail

if [ $# -lt 4 ]; then
  echo 'usage: stage.sh NAME DIR --in "FILES" --set "WORDS" --out "FILES" -- COMMAND...' >&2
  exit 2
fi
name=$1 dir=$2
shift 2
inputs="" settings="" outputs=""
while [ $# -gt 0 ]; do
  case $1 in
    --in) inputs=$2; shift 2 ;;
    --set) settings=$2; shift 2 ;;
    --out) outputs=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "stage $name: unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$dir"

# sum the inputs' content and the settings
sum=$( {
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "stage $name: input $file is missing" >&2
      exit 1
    fi
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  printf 'settings %s\n' "$settings"
  printf 'command %s\n' "$*"
} | sha256sum | cut -d' ' -f1 )

# skip a stage whose inputs did not change
current=yes
[ -f "$dir/$name.sum" ] && [ "$(cat "$dir/$name.sum")" = "$sum" ] || current=no
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ]; then
  echo "stage $name: up to date"
  exit 0
fi

# run it, and keep the sum only on success
rm -f "$dir/$name.sum"
echo "stage $name: running, log in $dir/$name.log"
start=$(date +%s)
if ! "$@" > "$dir/$name.log" 2>&1; then
  tail -n 30 "$dir/$name.log" >&2
  echo "stage $name: FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "stage $name: FAILED, $file was not written" >&2
    exit 1
  fi
done
echo "$sum" > "$dir/$name.sum"
echo "stage $name: done in $(( $(date +%s) - start )) s"
