#!/bin/bash
# flat timing of scupper_fcb with its eight fcb_port copies, from the repository root.
# FLOW_TO=place times netlists of the placed databases without parasitics and with ideal clocks,
# which gives no sign-off result and always exits non-zero, as does a run of part of the modes
# or corners.
set -u

out=build/flat
flow_to=${FLOW_TO:-final}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
threads=${NUM_THREADS:-4}
constraints=${CONSTRAINTS:-constraints}
mkdir -p "$out"

fail() {
  echo "flat timing: FAIL, $1"
  exit 1
}

# inputs
case $flow_to in
  final)
    top_netlist=${TOP_NETLIST:-build/scupper_fcb/6_final.v}
    top_spef=${TOP_SPEF:-build/scupper_fcb/6_final.spef}
    partition_netlist=${PARTITION_NETLIST:-build/fcb_port/6_final.v}
    partition_spef=${PARTITION_SPEF:-build/fcb_port/6_final.spef}
    inputs="$top_netlist $top_spef $partition_netlist $partition_spef"
    ;;
  place)
    cat > "$out/write_netlist.tcl" <<'EOF'
read_db build/$::env(LEVEL)/3_place_dp.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap term [$master getMTerms] {$term getSigType}]
    if {[lsearch -not -regexp $types {POWER|GROUND}] < 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)/$::env(LEVEL).v
EOF
    for level in fcb_port scupper_fcb; do
      [ -s build/$level/3_place_dp.odb ] || fail "build/$level/3_place_dp.odb is missing"
      LEVEL=$level OUT=$out openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_$level.log" 2>&1 \
        || fail "cannot write the netlist of build/$level/3_place_dp.odb, see $out/write_$level.log"
    done
    top_netlist=$out/scupper_fcb.v
    top_spef=none
    partition_netlist=$out/fcb_port.v
    partition_spef=none
    inputs="$top_netlist $partition_netlist"
    ;;
  *)
    fail "FLOW_TO is $flow_to, final or place expected"
    ;;
esac
for file in $inputs; do
  [ -s "$file" ] || fail "$file is missing"
done
echo "flat timing: $top_netlist ($top_spef) with $partition_netlist ($partition_spef), $constraints, $flow_to"

# one corner a session, the corners of a mode side by side
session_threads=$(( threads / 2 > 0 ? threads / 2 : 1 ))
status=0
for mode in $modes; do
  pids=""
  for corner in $corners; do
    rm -rf "$out/${mode}_$corner"
    mkdir -p "$out/${mode}_$corner"
    # sta reads its script as it goes, so each session runs its own copy, which an edit can't cut
    cp scripts/flat_timing.tcl "$out/${mode}_$corner/flat_timing.tcl"
    MODE=$mode CORNER=$corner CONSTRAINTS=$constraints OUT=$out/${mode}_$corner THREADS=$session_threads FLOW_TO=$flow_to \
      TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef PARTITION_NETLIST=$partition_netlist PARTITION_SPEF=$partition_spef \
      sta -no_init -no_splash -exit "$out/${mode}_$corner/flat_timing.tcl" > "$out/${mode}_$corner/sta.log" 2>&1 &
    pids="$pids $!:$mode:$corner"
  done
  for entry in $pids; do
    IFS=: read -r pid mode corner <<< "$entry"
    wait "$pid"
    code=$?
    grep -E '^(netlist|parasitics|budget reference|result):' "$out/${mode}_$corner/sta.log" \
      | sed "s/^/$mode $corner: /"
    # sta exits 0 after a script error too, so a session counts only with its result line
    if ! grep -q '^result:' "$out/${mode}_$corner/sta.log"; then
      code=2
    fi
    case $code in
      0) ;;
      1) status=1 ;;
      *) status=1
         echo "$mode $corner: cannot run, see $out/${mode}_$corner/sta.log"
         grep -E '^(Error|cannot run:)' "$out/${mode}_$corner/sta.log" | head -5 | sed "s/^/$mode $corner: /" ;;
    esac
  done
done

# summary of every session that reached its reports
{
  printf 'mode\tcorner\tcheck\tclock or pins\tWNS (ps)\tTNS (ps)\tfailing\tworst start\tworst end\tscopes\n'
  for mode in $modes; do
    for corner in $corners; do
      [ -f "$out/${mode}_$corner/summary.tsv" ] || continue
      sed "s/^/$mode\t$corner\t/" "$out/${mode}_$corner/summary.tsv"
    done
  done
} > "$out/summary.tsv"
column -t -s $'\t' "$out/summary.tsv" | tee "$out/summary.txt"

if [ "$flow_to" != final ]; then
  fail "placed netlists without parasitics or clock tree give no sign-off result"
fi
if [ "$modes" != "func shift" ] || [ "$corners" != "slow fast" ]; then
  fail "only $modes at $corners ran"
fi
if [ $status -ne 0 ]; then
  fail "negative slack or a session that cannot run, see $out/summary.txt"
fi
echo "flat timing: PASS"
