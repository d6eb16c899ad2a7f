#!/bin/bash
# Hand-off folder of one level (LEVEL as the argument), from its final database and views
set -euo pipefail

level=$1
from=${HANDOFF_FROM:-build}/$level
dir=${HANDOFF_DIR:-build/handoff}
threads=${HANDOFF_THREADS:-2}
corners="slow typical fast"
macros_name=HANDOFF_MACROS_$level
blocks_name=HANDOFF_BLOCKS_$level
macros=${!macros_name:-}
blocks=${!blocks_name:-}
out=$dir/$level
partial=$dir/$level.partial
logs=$dir/logs

fail() {
  echo "FAIL handoff $level: $1"
  exit 1
}

# Inputs
needed="$from/final.odb $from/final.v $from/final.spef $from/final.gds $from/views/$level.lef"
for corner in $corners; do
  needed="$needed $from/views/${level}_$corner.lib $from/views/${level}_$corner.spef $from/views/${level}_$corner.latency"
done
for block in $blocks; do
  for corner in $corners; do
    needed="$needed $dir/$block/${block}_$corner.lib"
  done
done
for file in $needed; do
  [ -f "$file" ] || fail "$file is missing"
done

# The views session copies the database's own SPEF, so a different one means views of another database
for corner in $corners; do
  cmp -s "$from/final.spef" "$from/views/${level}_$corner.spef" \
    || fail "$from/views/${level}_$corner.spef is not the SPEF of $from/final.odb; run the level's views first"
  for view in $from/views/${level}_$corner.lib $from/views/${level}_$corner.latency $from/views/$level.lef; do
    [ "$view" -nt "$from/final.odb" ] || fail "$view is older than $from/final.odb; run the level's views first"
  done
done

rm -rf "$partial"
mkdir -p "$partial" "$logs"

# Layout, abstract, netlist, timing models, parasitics and insertion delay
cp "$from/final.gds" "$partial/$level.gds"
cp "$from/views/$level.lef" "$partial/$level.lef"
cp "$from/final.v" "$partial/$level.v"
for corner in $corners; do
  cp "$from/views/${level}_$corner.lib" "$partial/${level}_$corner.lib"
  cp "$from/final.spef" "$partial/${level}_$corner.spef"
  cp "$from/views/${level}_$corner.latency" "$partial/${level}_$corner.latency"
done

# SDC of each mode that sign-off defines, with the files and variables it gives
modes=$(python3 - "signoff/$level.toml" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    configuration = tomllib.load(stream)
for mode in configuration["mode"]:
    settings = " ".join(f"{name}={value}" for name, value in mode.get("vars", {}).items())
    print(f"{mode['name']}|{' '.join(mode['sdc'])}|{settings}")
EOF
) || fail "signoff/$level.toml gives no modes"
[ -n "$modes" ] || fail "signoff/$level.toml gives no modes"

while IFS='|' read -r mode sdc_files settings; do
  log=$logs/${level}_$mode.log
  echo "$level $mode: writing $level.$mode.sdc (log $log)"
  LEVEL=$level HANDOFF_MODE=$mode HANDOFF_INPUT=$from HANDOFF_SDC=$partial/$level.$mode.sdc \
    HANDOFF_SDC_FILES="$sdc_files" HANDOFF_VARS="$settings" HANDOFF_DIR=$dir \
    HANDOFF_MACROS="$macros" HANDOFF_BLOCKS="$blocks" \
    openroad -no_init -no_splash -exit -threads "$threads" flow/scripts/handoff_sdc.tcl < /dev/null > "$log" 2>&1 \
    || { tail -n 12 "$log"; fail "the $mode SDC was not written"; }
  grep -E '^(written SDC|  [a-z_]+ +[0-9]+$)' "$log" | sed 's/^/  /'
done <<< "$modes"

# Where the folder comes from, and what it holds
odb_hash=$(sha256sum "$from/final.odb" | cut -d' ' -f1)
echo "final.odb $odb_hash" > "$partial/$level.source"
(cd "$partial" && sha256sum -- *) > "$dir/$level.sha256.partial"
mv "$dir/$level.sha256.partial" "$partial/$level.sha256"

rm -rf "$out"
mv "$partial" "$out"
echo "PASS handoff $level: $(ls "$out" | wc -l) files in $out, from final.odb $odb_hash"
