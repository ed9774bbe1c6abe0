#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-rcu_slice}
out=build/checks/scan_shift
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
mkdir -p "$out"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# check the tools and inputs
case "$level" in
  rcu_slice) levels=(rcu_slice); define=LEVEL_SLICE ;;
  rcu_top) levels=(rcu_slice rcu_top); define=LEVEL_TOP ;;
  *) fail "unknown level $level" ;;
esac
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells"/empty.v)
for file in "${models[@]}"; do
  [ -r "$file" ] || fail "no cell model $file"
done

# write each placed level's netlist and chain table
block_chains=()
netlists=()
for name in "${levels[@]}"; do
  # the stage that last changes the level's chains: the top restitches its own at the end of its tree stage
  case "$name" in
    rcu_top) stage=4_cts; target=$name-cts ;;
    *) stage=3_place; target=$name-place ;;
  esac
  database=build/$name/$stage.odb
  [ -s "$database" ] || fail "$database is missing; run make $target"
  echo "scan shift: tracing the chains of $database"
  env LEVEL=$name DATABASE=$database OUT=$out/$name "${block_chains[@]}" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/scan_netlist.tcl > "$out/$name.log" 2>&1 \
    || { grep "SCAN FAIL" "$out/$name.log"; fail "see $out/$name.log"; }
  grep -E "^wrote" "$out/$name.log"
  block_chains=(BLOCK_CHAINS=$out/$name/chains.txt)

  # Map LVT and SLVT cells onto the RVT models, because the kit models only RVT and the flavours share their function,
  # and give each scan flop a clock-to-output delay (tb/scan_shift/flop_delay.sv). NETLIST replaces the level's own
  # netlist, to try a changed copy.
  netlist=$out/$name/$name.v
  if [ "$name" = "$level" ] && [ -n "${NETLIST:-}" ]; then
    echo "scan shift: simulating $NETLIST in place of $netlist"
    netlist=$NETLIST
  fi
  sed -E -e 's/(_ASAP7_75t_)(L|SL) /\1R /' -e 's/^(\s*)SDFHx1_ASAP7_75t_R /\1SDFHx1_delayed /' "$netlist" > "$out/$name/simulated.v"
  netlists+=("$out/$name/simulated.v")
done

# compile
echo "scan shift: compiling $level with iverilog"
iverilog -g2012 -D"$define" -o "$out/$level.vvp" -s scan_shift_tb \
  rtl/rcu_pkg.sv tb/scan_shift/scan_shift_tb.sv tb/scan_shift/flop_delay.sv "${netlists[@]}" tb/macros/*.sv "${models[@]}" \
  > "$out/$level.compile.log" 2>&1 || { tail -20 "$out/$level.compile.log"; fail "iverilog stopped, see $out/$level.compile.log"; }

# shift
echo "scan shift: simulating"
vvp -n "$out/$level.vvp" +chains="$out/$level/chains.txt" | tee "$out/$level.simulation.log" \
  || fail "vvp stopped, see $out/$level.simulation.log"
grep -q "^SCAN PASS" "$out/$level.simulation.log" || fail "see $out/$level.simulation.log"
