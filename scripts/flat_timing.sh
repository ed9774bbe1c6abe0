#!/usr/bin/env bash
# Flat timing across the levels
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/flat
threads=$(( ${THREADS:-4} < 4 ? ${THREADS:-4} : 4 ))
estimate=0
declare -A database=()
declare -A build=([rcu_slice]=build/rcu_slice [rcu_top]=build/rcu_top)
usage="usage: scripts/flat_timing.sh [--no-spef] [--slice-db FILE] [--top-db FILE] [--slice-build DIR] [--top-build DIR] [--out DIR]"

fail() {
  echo "FLAT FAIL: $*"
  exit 1
}

# read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --no-spef) estimate=1 ;;
    --slice-db) database[rcu_slice]=${2:?$usage}; shift ;;
    --top-db) database[rcu_top]=${2:?$usage}; shift ;;
    --slice-build) build[rcu_slice]=${2:?$usage}; shift ;;
    --top-build) build[rcu_top]=${2:?$usage}; shift ;;
    --out) out=${2:?$usage}; shift ;;
    *) fail "$usage" ;;
  esac
  shift
done

# Take the top's constraints by its build folder's name, such as constraints/rcu_top_eco_func.sdc for the ECO revision.
top_name=$(basename "${build[rcu_top]}")
constraints="constraints/${top_name}_%s.sdc"
echo "flat timing: builds ${build[rcu_slice]} and ${build[rcu_top]}, constraints $constraints, out $out"

# check the tools
for tool in openroad sta; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
for file in "$lib_dir"/fakeram_256x128.lib "$lib_dir"/fakeram7_64x256.lib "${constraints/\%s/func}" "${constraints/\%s/shift}"; do
  [ -r "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# Write a level's netlist and parasitics from a database, unless the last export of that database still stands.
export_level() {
  local level=$1 source=$2 macro_libs=$3
  local folder=$out/$level
  mkdir -p "$folder"
  if [ -s "$folder/$level.spef" ] && [ "$folder/$level.spef" -nt "$source" ] && [ "$(cat "$folder/source.txt" 2>/dev/null)" = "$source $estimate" ]; then
    echo "flat timing: $level: reusing $folder, written from $source"
    return 0
  fi
  rm -f "$folder/source.txt" "$folder/parasitics.txt"
  echo "flat timing: $level: writing the netlist and parasitics of $source"
  env FLAT_STEP=export DESIGN="$level" DATABASE="$source" ESTIMATE="$estimate" MACRO_LIBS="$macro_libs" OUT="$folder" \
    openroad -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl > "$folder/export.log" 2>&1 \
    || { tail -5 "$folder/export.log"; return 1; }
  grep "^flat export" "$folder/export.log"
  echo "$source $estimate" > "$folder/source.txt"
}

# Pick each level's inputs: sign-off's final netlist and parasitics, then the level's views, then its final database.
declare -A netlist=() spef_SS=() spef_FF=() kind=() exports=()
for level in rcu_slice rcu_top; do
  final=${build[$level]}/6_final.odb
  signoff=build/signoff/$(basename "${build[$level]}")
  views=${build[$level]}/views
  macro_libs=$lib_dir/fakeram_256x128.lib
  [ "$level" = rcu_top ] && macro_libs=$lib_dir/fakeram7_64x256.lib
  source=${database[$level]:-}
  if [ -z "$source" ] && [ "$estimate" = 1 ]; then
    for stage in 6_final 5_route 4_cts 3_place; do
      if [ -s "${build[$level]}/$stage.odb" ]; then
        source=${build[$level]}/$stage.odb
        break
      fi
    done
    [ -n "$source" ] || fail "$level has no placed database; run make $level-place"
  fi
  if [ -n "$source" ]; then
    [ -s "$source" ] || fail "$source is missing"
    exports[$level]="$source $macro_libs"
  elif [ -s "$signoff/layout/final.v" ] && [ -s "$signoff/parasitics/SS.spef" ] && [ -s "$signoff/parasitics/FF.spef" ] \
    && { [ ! -e "$final" ] || [ "$signoff/parasitics/SS.spef" -nt "$final" ]; }; then
    kind[$level]="extracted by signoff"
    netlist[$level]=$signoff/layout/final.v
    spef_SS[$level]=$signoff/parasitics/SS.spef
    spef_FF[$level]=$signoff/parasitics/FF.spef
  elif [ -s "$views/$level.v" ] && [ -s "$views/${level}_SS.spef" ] && [ -s "$views/${level}_FF.spef" ] \
    && { [ ! -e "$final" ] || [ "$views/${level}_SS.spef" -nt "$final" ]; }; then
    kind[$level]="extracted for the views"
    netlist[$level]=$views/$level.v
    spef_SS[$level]=$views/${level}_SS.spef
    spef_FF[$level]=$views/${level}_FF.spef
  elif [ -s "$final" ]; then
    exports[$level]="$final $macro_libs"
  else
    fail "$level has no final netlist with parasitics and no $final; run make $level-finish, or use --no-spef while developing"
  fi
done

# Export the levels side by side. ASAP7 has one set of extraction rules, so one SPEF serves both corners.
pids=()
for level in "${!exports[@]}"; do
  read -r source macro_libs <<< "${exports[$level]}"
  export_level "$level" "$source" "$macro_libs" &
  pids+=("$!")
done
stopped=0
for pid in "${pids[@]}"; do
  wait "$pid" || stopped=1
done
[ "$stopped" = 0 ] || fail "an export stopped; see $out/*/export.log"
for level in "${!exports[@]}"; do
  kind[$level]=$(cat "$out/$level/parasitics.txt")
  netlist[$level]=$out/$level/$level.v
  spef_SS[$level]=$out/$level/$level.spef
  spef_FF[$level]=$out/$level/$level.spef
done

# check the inputs, and clock propagation once both netlists hold a tree
propagated=1
for level in rcu_slice rcu_top; do
  for file in "${netlist[$level]}" "${spef_SS[$level]}" "${spef_FF[$level]}"; do
    [ -s "$file" ] || fail "$file is missing"
  done
  grep -q "clknet_" "${netlist[$level]}" || propagated=0
  echo "flat timing: $level: ${netlist[$level]}, parasitics ${kind[$level]}"
done

# Leave out the physical-only cells (fill, decap and tap cells, which have no Liberty view) that a level's views netlist
# lists, so that every line that the timer prints stays a fault.
for level in rcu_slice rcu_top; do
  source=${netlist[$level]}
  target=$out/$level/${level}_logic.v
  mkdir -p "$out/$level"
  stamp="$source $(stat -c %Y "$source")"
  if [ ! -s "$target" ] || [ "$(cat "$target.source" 2>/dev/null)" != "$stamp" ]; then
    grep -Ev '^ *(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$' "$source" > "$target" \
      || fail "no logic left in $source"
    echo "flat timing: $level: $(( $(wc -l < "$source") - $(wc -l < "$target") )) physical-only cells left out of $source"
    echo "$stamp" > "$target.source"
  fi
  netlist[$level]=$target
done

# Escape every slash in the parasitics' names, since each level's layout is flat and read_spef -path would take a bare slash for a level of hierarchy.
declare -A escaped=()
for level in rcu_slice rcu_top; do
  for corner in SS FF; do
    source=spef_${corner}[$level]
    target=$out/$level/${corner}_escaped.spef
    mkdir -p "$out/$level"
    if [ -n "${escaped[${!source}]:-}" ]; then
      printf -v "spef_${corner}[$level]" "%s" "${escaped[${!source}]}"
      continue
    fi
    stamp="${!source} $(stat -c %Y "${!source}")"
    if [ ! -s "$target" ] || [ "$(cat "$target.source" 2>/dev/null)" != "$stamp" ]; then
      echo "flat timing: $level: escaping the names of ${!source}"
      sed -e '/^\*DIVIDER/s/.*/*DIVIDER \//' -e '/^\*\(NAME_MAP\|PORTS\|D_NET\)/,$ s#\([^\\]\)/#\1\\/#g' "${!source}" > "$target"
      echo "$stamp" > "$target.source"
    fi
    escaped[${!source}]=$target
    printf -v "spef_${corner}[$level]" "%s" "$target"
  done
done

# Time each mode at each corner in a session of its own, since a session with several corners mixes their clock latencies.
runs=(func_SS func_FF shift_SS shift_FF)
pids=()
for run in "${runs[@]}"; do
  mode=${run%_*}
  corner=${run#*_}
  spef_top=spef_${corner}[rcu_top]
  spef_slice=spef_${corner}[rcu_slice]
  echo "flat timing: timing $mode at $corner"
  env FLAT_STEP=timing MODE="$mode" CORNER="$corner" PROPAGATED="$propagated" OUT="$out" SDC="$(printf "$constraints" "$mode")" \
    SLICE_NETLIST="${netlist[rcu_slice]}" TOP_NETLIST="${netlist[rcu_top]}" \
    SLICE_SPEF="${!spef_slice}" TOP_SPEF="${!spef_top}" PARASITICS="${kind[rcu_top]}, ${kind[rcu_slice]}" \
    sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$out/$run.log" 2>&1 &
  pids+=("$!")
  if [ "${#pids[@]}" -ge "$threads" ]; then
    wait "${pids[0]}" || true
    pids=("${pids[@]:1}")
  fi
done
wait

# Read each log, where every line that the script did not print is a fault.
failures=()
results=()
for run in "${runs[@]}"; do
  log=$out/$run.log
  unparsed=$(grep -v "^flat " "$log" || true)
  if [ -n "$unparsed" ]; then
    echo "flat timing: $run: lines that the script does not expect:"
    head -20 <<< "$unparsed" | sed 's/^/  /'
    failures+=("$run has unparsed lines in $log")
  fi
  grep "^flat paths" "$log" | sed "s/^flat paths/$run/" || true
  result=$(grep "^flat result" "$log" || true)
  if [ -z "$result" ]; then
    failures+=("$run gave no result; see $log")
    continue
  fi
  results+=("$result")
done

# judge the results
echo
printf "%-9s %10s %12s %8s %10s %10s %8s %12s %9s\n" run "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing unannotated unloaded
for result in "${results[@]}"; do
  read -r _ _ mode corner _ setup_wns _ setup_tns _ setup_failing _ hold_wns _ hold_tns _ hold_failing _ unannotated _ partial _ unloaded <<< "$result"
  printf "%-9s %10s %12s %8s %10s %10s %8s %12s %9s\n" "${mode}_$corner" "$setup_wns" "$setup_tns" "$setup_failing" \
    "$hold_wns" "$hold_tns" "$hold_failing" "$unannotated+$partial" "$unloaded"
  awk -v slack="$setup_wns" 'BEGIN { exit !(slack < 0) }' && failures+=("setup at $corner in $mode misses by $setup_wns ps")
  awk -v slack="$hold_wns" 'BEGIN { exit !(slack < 0) }' && failures+=("hold at $corner in $mode misses by $hold_wns ps")
  [ "$unannotated" = 0 ] && [ "$partial" = 0 ] || failures+=("$mode at $corner has $unannotated unannotated and $partial partially annotated drivers")
done
echo "ps; paths in $out/*.rpt"

# A development run on estimated wires or ideal clocks never passes.
for level in rcu_slice rcu_top; do
  [ "${kind[$level]}" = estimated ] && failures+=("$level parasitics are estimated from placement, not extracted")
done
[ "$propagated" = 1 ] || failures+=("a level has no clock tree, so clocks were ideal")

if [ "${#failures[@]}" -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "FLAT FAIL: $failure"
  done
  exit 1
fi
echo "FLAT PASS"
