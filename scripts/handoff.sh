#!/usr/bin/env bash
# Hand-off of one level
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/handoff.sh base|eco rcu_slice|rcu_top BUILD"
revision=${1:?$usage}
level=${2:?$usage}
build=${3:?$usage}
out=${HANDOFF_ROOT:-build/handoff}/$revision/$level
corners=(SS TT FF)

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

# Take the revision's constraints, which the ECO revision tightens.
case "$revision" in
  base) constraints="constraints/${level}_%s.sdc" ;;
  eco) constraints="constraints/${level}_eco_%s.sdc" ;;
  *) fail "$usage" ;;
esac
case "$level" in
  rcu_slice|rcu_top) ;;
  *) fail "$usage" ;;
esac

# check the inputs
files=("$build/6_final.gds" "$build/6_final.odb" "$build/views/$level.lef" "$build/views/$level.v")
for corner in "${corners[@]}"; do
  files+=("$build/views/${level}_$corner.lib" "$build/views/${level}_$corner.spef" "$build/views/${level}_$corner.clock")
done
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done
command -v openroad >/dev/null || fail "openroad is not installed"
rm -rf "$out"
mkdir -p "$out/logs"
echo "handoff: $revision $level from $build to $out"

# copy the layout, the abstract, the netlist and each corner's views
cp "$build/6_final.gds" "$out/$level.gds"
cp "$build/views/$level.lef" "$build/views/$level.v" "$out/"
for corner in "${corners[@]}"; do
  cp "$build/views/${level}_$corner.lib" "$build/views/${level}_$corner.spef" "$build/views/${level}_$corner.clock" "$out/"
done

# Write each mode's constraints with the port budgets resolved to their reference registers, so that they read
# without the sign-off command's helper that the committed constraints source.
for mode in func shift; do
  sdc=$(printf "$constraints" "$mode")
  [ -s "$sdc" ] || fail "$sdc is missing"
  echo "handoff: writing ${level}_$mode.sdc from $sdc"
  env LEVEL="$level" OUT="$build" DATABASE="$build/6_final.odb" SPEF="$build/views/${level}_SS.spef" SDC="$sdc" \
    TARGET="$out/${level}_$mode.sdc" PACKAGE="${PACKAGE:-rtl/rcu_pkg.sv}" \
    openroad -no_init -no_splash -exit -threads 1 scripts/handoff.tcl > "$out/logs/${level}_$mode.log" 2>&1 \
    || { tail -5 "$out/logs/${level}_$mode.log"; fail "the constraints of $mode were not written"; }
  grep -q "^handoff: wrote" "$out/logs/${level}_$mode.log" || fail "no constraints written for $mode"
  grep -qE "^source |at_mean_arrival" "$out/${level}_$mode.sdc" && fail "$out/${level}_$mode.sdc still needs the helper"
done
rm -r "$out/logs"

# List every file with its checksum.
(cd "$out" && sha256sum -- * > MANIFEST.sha256)
echo "handoff: $(wc -l < "$out/MANIFEST.sha256") files in $out"
