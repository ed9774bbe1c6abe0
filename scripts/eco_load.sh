#!/usr/bin/env bash
# ECO load on the routed levels
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/eco_load
threads=4
sessions=2
read -r -a levels <<< "${LEVELS:-rcu_top rcu_slice}"
modes=(func shift)
corners=(SS FF)

fail() {
  echo "ECO LOAD FAIL: $*"
  exit 1
}

# With --report, read the results of the last run again without running the sessions.
sessions_run=1
case "${1:-}" in
  "") ;;
  --report) sessions_run=0 ;;
  *) fail "usage: scripts/eco_load.sh [--report]" ;;
esac

# Take each level's routed database and its extracted wires, unless the environment names others.
declare -A database=(
  [rcu_slice]=${SLICE_DATABASE:-build/rcu_slice/6_final.odb}
  [rcu_top]=${TOP_DATABASE:-build/rcu_top/6_final.odb}
)
declare -A spef=(
  [rcu_slice]=${SLICE_SPEF:-build/rcu_slice/6_final.spef}
  [rcu_top]=${TOP_SPEF:-build/rcu_top/6_final.spef}
)

# check the tools and the inputs
command -v openroad >/dev/null || fail "openroad is not installed"
: "${FLOW_HOME:?FLOW_HOME is not set}"
for level in "${levels[@]}"; do
  for file in "${database[$level]}" "${spef[$level]}" constraints/${level}_func.sdc constraints/${level}_shift.sdc; do
    [ -s "$file" ] || fail "$file is missing"
  done
done
for corner in "${corners[@]}"; do
  [ -s "build/rcu_slice/views/rcu_slice_$corner.lib" ] || fail "build/rcu_slice/views/rcu_slice_$corner.lib is missing"
done
mkdir -p "$out"

# Time one mode at one corner in each session, since a session with several corners mixes their clock latencies.
runs=()
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      runs+=("${level}_${mode}_$corner")
    done
  done
done
declare -A pid_run=()
failures=()
finish_one() {
  local pid
  wait -n -p pid "${!pid_run[@]}" && status=0 || status=$?
  echo "eco load: ${pid_run[$pid]} ended with status $status"
  [ "$status" = 0 ] || failures+=("${pid_run[$pid]} stopped with status $status; see $out/${pid_run[$pid]}.log")
  unset "pid_run[$pid]"
}
for run in "${runs[@]}"; do
  [ "$sessions_run" = 1 ] || break
  level=${run%%_func_*}
  level=${level%%_shift_*}
  rest=${run#${level}_}
  mode=${rest%_*}
  corner=${rest#*_}
  rm -f "$out/$run.txt" "$out/$run.cells"
  echo "eco load: starting $run"
  env LEVEL="$level" OUT="$out" PACKAGE=rtl/rcu_pkg.sv MODE="$mode" CORNER="$corner" \
    DATABASE="${database[$level]}" SPEF="${spef[$level]}" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/eco_load.tcl > "$out/$run.log" 2>&1 &
  pid_run[$!]=$run
  if [ "${#pid_run[@]}" -ge "$sessions" ]; then
    finish_one
  fi
done
while [ "${#pid_run[@]}" -gt 0 ]; do
  finish_one
done

# Read one figure of a run, and fail where it is missing.
figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2; found = 1 } END { exit !found }' "$out/$1.txt" 2>/dev/null) \
    || { echo "ECO LOAD FAIL: $out/$1.txt has no figure $2" >&2; return 1; }
  echo "$value"
}

# print each run's figures
echo
echo "Each run: the base under the ECO's limits (hold uncertainty 10 ps, transition 110 ps), then the repair in that session."
columns="%-17s %7s %9s %6s %6s %6s %6s %6s %7s %7s %6s %6s %6s %6s %6s %6s %6s %6s\n"
printf "$columns" run hold hold hold data clock data clock setup setup hold data added hold hold sized moved moved
printf "$columns" "" WNS TNS fails ">110" ">110" worst worst before after after ">110" "" bufs um2 "" incr full
for run in "${runs[@]}"; do
  if [ ! -s "$out/$run.txt" ] || [ "$(figure "$run" complete 2>/dev/null)" != 1 ]; then
    failures+=("$run left no complete result in $out/$run.txt")
    continue
  fi
  values=()
  for key in before_hold_wns before_hold_tns before_hold_failing before_data_over_110 before_clock_over_110 \
    before_data_worst_slew before_clock_worst_slew before_setup_wns after_setup_wns after_hold_wns after_data_over_110 \
    inserted hold_buffers hold_area resized moved moved_full_placement; do
    value=$(figure "$run" "$key") || { failures+=("$run has no figure $key"); value=?; }
    values+=("$value")
  done
  printf "$columns" "$run" "${values[@]}"
done
echo "ps and um2; columns after the setup before are after the repair; added counts every inserted cell, hold bufs those of the hold repair"

# Name the clock pins over 110 ps, which the ECO cannot repair with the tree frozen, and the data pins that the repair left.
misses=()
for run in "${runs[@]}"; do
  [ -s "$out/$run.txt" ] || continue
  for kind in before_clock after_data; do
    count=$(figure "$run" ${kind}_over_110 2>/dev/null) || continue
    [ "$count" -gt 0 ] || continue
    worst=$(grep -m1 "^${kind}_pin_over_110 " "$out/$run.txt" | cut -d' ' -f2-)
    label="clock pins over 110 ps, which the frozen tree keeps"
    [ "$kind" = after_data ] && label="data pins over 110 ps after the repair"
    misses+=("$run: $count $label, worst $worst")
  done
done
if [ "${#misses[@]}" -gt 0 ]; then
  echo
  printf "%s\n" "${misses[@]}"
  echo "The ten worst pins of each kind are in $out/*.txt."
fi

full_lines=()

# Join each level's runs. A cell that is inserted on the same driver towards the same loads in several runs counts once,
# at its largest count; resized and moved cells count once by name.
echo
printf "%-10s %8s %10s %9s %9s %8s %8s %8s %9s %10s %10s %6s\n" level cells "cell area" "added" "added" resized moved \
  "changed" "4% cap" "hold area" "10% area" verdict
printf "%-10s %8s %10s %9s %9s %8s %8s %8s %9s %10s %10s %6s\n" "" "" um2 joined "summed" "" "" joined "" "joined" um2 ""
for level in "${levels[@]}"; do
  level_runs=()
  for run in "${runs[@]}"; do
    [[ $run == ${level}_* ]] && level_runs+=("$run")
  done
  incomplete=0
  for run in "${level_runs[@]}"; do
    [ "$(figure "$run" complete 2>/dev/null)" = 1 ] || incomplete=1
  done
  if [ "$incomplete" = 1 ]; then
    printf "%-10s %s\n" "$level" "no verdict, since a run of this level did not complete"
    continue
  fi
  files=()
  for run in "${level_runs[@]}"; do
    [ -s "$out/$run.cells" ] || [ "$(figure "$run" inserted 2>/dev/null)" = 0 ] \
      || { failures+=("$run has no cell list $out/$run.cells"); continue; }
    [ -e "$out/$run.cells" ] && files+=("$out/$run.cells")
  done
  first=${level_runs[0]}
  cells=$(figure "$first" cells) || { failures+=("$first has no cell count"); continue; }
  cell_area=$(figure "$first" cell_area) || { failures+=("$first has no cell area"); continue; }
  read -r added summed resized moved changed hold_area < <(awk '
    $1 == "inserted" {
      key = $6 " " FILENAME
      count[key]++
      area[key] += ($5 == "hold") ? $4 : 0
      summed++
      next
    }
    $1 == "resized" { changed[$2] = 1; resized[$2] = 1; next }
    $1 == "moved" { changed[$2] = 1; moved[$2] = 1; next }
    $1 == "removed" { next }
    { print "unparsed line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1 }
    END {
      for (key in count) {
        split(key, part, " ")
        if (count[key] > most[part[1]]) most[part[1]] = count[key]
        if (area[key] > largest[part[1]]) largest[part[1]] = area[key]
      }
      for (k in most) added += most[k]
      for (k in largest) hold += largest[k]
      for (k in resized) nresized++
      for (k in moved) nmoved++
      for (k in changed) nchanged++
      printf "%d %d %d %d %d %.2f\n", added, summed, nresized, nmoved, nchanged + added, hold
      exit bad
    }' ${files[@]+"${files[@]}"} /dev/null) || { failures+=("$level: the cell lists cannot be read"); continue; }
  cap=$(awk -v n="$cells" 'BEGIN { printf "%d", n * 0.04 }')
  area_cap=$(awk -v a="$cell_area" 'BEGIN { printf "%.1f", a * 0.10 }')
  verdict=$(awk -v c="$changed" -v cap="$cap" -v h="$hold_area" -v hcap="$area_cap" 'BEGIN { print (c <= cap && h < hcap) ? "fits" : "over" }')
  printf "%-10s %8s %10s %9s %9s %8s %8s %8s %9s %10s %10s %6s\n" "$level" "$cells" "$cell_area" "$added" "$summed" \
    "$resized" "$moved" "$changed" "$cap" "$hold_area" "$area_cap" "$verdict"
  full_moved=0
  for run in "${level_runs[@]}"; do
    value=$(figure "$run" moved_full_placement) || { failures+=("$run has no figure moved_full_placement"); continue; }
    [ "$value" -gt "$full_moved" ] && full_moved=$value
  done
  full_lines+=("$level: with the whole placer instead of incremental legalization, at least $((added + resized + full_moved)) cells change (the most that one run moved, $full_moved), against $cap")
  [ "$verdict" = fits ] || failures+=("$level: the repair changes $changed cells against $cap, or its hold buffers take $hold_area um2 against $area_cap")
done
echo "cells: LEF class CORE alone (no macros, blocks, fill, decap, taps or ties); changed: added, joined, and resized or moved"
printf "%s\n" ${full_lines[@]+"${full_lines[@]}"}

failures+=(${misses[@]+"${misses[@]}"})
if [ "${#failures[@]}" -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "ECO LOAD FAIL: $failure"
  done
  exit 1
fi
echo "ECO LOAD PASS"
