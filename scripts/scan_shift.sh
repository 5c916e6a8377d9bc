#!/bin/bash
# scan shift simulation of every chain of one level in Icarus, from the repository root:
#   scripts/scan_shift.sh fcb_port|scupper_fcb
# NETLIST and PARTITION_NETLIST name the netlists, SCAN_SHIFT_OUT the work folder.
set -u
start=$SECONDS
level=${1:-}
partition=fcb_port

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

case "$level" in
  fcb_port | scupper_fcb) ;;
  *) fail "give the level, fcb_port or scupper_fcb" ;;
esac
netlist=${NETLIST:-build/$level/6_final.v}
partition_netlist=${PARTITION_NETLIST:-build/$partition/6_final.v}
if [ "$level" = "$partition" ]; then
  partition_netlist=$netlist
fi
out=${SCAN_SHIFT_OUT:-build/scan_shift/$level}
case "$out" in
  build/?*) ;;
  *) fail "SCAN_SHIFT_OUT must lie under build/, since it is emptied first" ;;
esac
for file in "$netlist" "$partition_netlist"; do
  [ -f "$file" ] || fail "netlist $file not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libraries=""
for library in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  [ -f "$cells/$library" ] || fail "$cells/$library not found"
  libraries="$libraries -l $cells/$library"
done
rm -rf "$out"
mkdir -p "$out"
echo "scan_shift: $level from $netlist$([ "$level" != "$partition" ] && echo " and $partition_netlist")"

# chains from the netlist, the stimulus and the harness around the level
python3 tests/scan_shift_chains.py trace --level "$level" --netlist "$netlist" \
  --partition-netlist "$partition_netlist" --out "$out" || fail "the chains of $netlist cannot be traced"

# The kit's Verilog holds only the RVT cells, whose function the LVT and SLVT cells share, so every cell
# is simulated as its RVT twin. Flops also go behind wrappers that give them a clock-to-output delay.
flops='(SDFHx[1-4]|DFFHQNx[1-3]|DFFASRHQNx1)'
prepare() {
  sed -E -e "s/\b${flops}_ASAP7_75t_(R|L|SL)\b/scan_shift_\1/g" -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$1" > "$2"
  unwrapped=$(grep -oE '^ *(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R\b' "$2" | sort -u | tr -d ' ' | tr '\n' ' ')
  [ -z "$unwrapped" ] || fail "no clock-to-output wrapper for $unwrapped"
}
prepare "$netlist" "$out/netlist.v"
designs=$out/netlist.v
if [ "$level" != "$partition" ]; then
  prepare "$partition_netlist" "$out/partition.v"
  designs="$designs $out/partition.v"
fi

# compile
read -r chains cycles < <(python3 -c "import json; s = json.load(open('$out/chains.json')); print(len(s['chains']), s['cycles'])")
# Icarus answers the kit's edge-sensitive specify paths with a 'sorry' and skips them, which a zero-delay
# simulation can do without.
if ! iverilog -g2012 -s scan_shift_tb -o "$out/sim.vvp" -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.CYCLES="$cycles" \
    tests/scan_shift_tb.sv tests/scan_shift_cells.sv "$out/harness.sv" $designs tests/models/*.v $libraries \
    > "$out/compile.log" 2>&1; then
  first=$(grep -v "sorry: ifnone" "$out/compile.log" | grep -m1 -i "error")
  fail "compile, ${first:-see $out/compile.log}"
fi

# the random pattern with the resets released and the flush with them asserted, side by side
runs=""
for run in random:released flush:asserted; do
  name=${run%%:*}
  timeout 3600 vvp -n "$out/sim.vvp" +stimulus="$out/$name.hex" +samples="$out/$name.samples" +resets="${run##*:}" \
    > "$out/$name.log" 2>&1 &
  runs="$runs $!"
done
for process in $runs; do
  wait "$process"
done
for name in random flush; do
  grep -q "^scan_shift_tb: $cycles cycles" "$out/$name.log" || fail "the $name run ended abnormally (see $out/$name.log)"
done

# every chain against its traced length and polarity
python3 tests/scan_shift_chains.py check --out "$out" | tee "$out/report.txt"
result=${PIPESTATUS[0]}
echo "scan_shift: $level $([ "$result" -eq 0 ] && echo PASS || echo FAIL), $((SECONDS - start)) s" | tee -a "$out/report.txt"
exit "$result"
