#!/bin/bash
# both levels to GDS, then the sign-off command at each level and the project's own checks; prints one line
# per step and a closing count
set -u
cd "$(dirname "$0")/.."
threads="${NUM_THREADS:-8}"
release=()
[ "${RELEASE:-0}" = 1 ] && release=(--release)
out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
  fi
}

# the last verdict line of a log, less its leading word
verdict_of() {
  grep '^SIGNOFF ' "$1" | tail -n 1 | sed 's/^SIGNOFF //'
}

# A sign-off run counts as passed on SIGNOFF PASS alone, since the command also exits 0 on OPEN and PARTIAL.
# A log without a verdict line that can be read fails.
signoff_step() {
  local name="$1"
  shift
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  local line
  line=$(verdict_of "$out/$name.log")
  local verdict
  case "$line" in
    "PASS "* | "PASS:"*) [ "$status" -eq 0 ] && verdict=pass || verdict="FAIL (exit $status after SIGNOFF PASS)" ;;
    "OPEN "* | "OPEN:"*) verdict=OPEN ;;
    "PARTIAL "* | "PARTIAL:"*) verdict=PARTIAL ;;
    "FAIL "* | "FAIL:"*) verdict=FAIL ;;
    "ERROR "* | "ERROR:"*) verdict=ERROR ;;
    "") verdict="FAIL (no verdict line)" ;;
    *) verdict="FAIL (verdict line not understood)" ;;
  esac
  echo "$verdict $name ($((SECONDS - start)) s)" | tee "$out/$name.result"
}

# The partition first. Its sign-off run, scan shift simulation and hand-off views then go beside the top's
# build, on three cores of their own; the top's run comes after both, since its levels check needs the
# partition's whole run.
side=3
step build_fcb_port make fcb_port NUM_THREADS="$threads"
{
  signoff_step signoff_fcb_port signoff run signoff/fcb_port.toml -j "$side" "${release[@]}"
  step scan_shift_fcb_port make scan_shift LEVEL=fcb_port
  step handoff_fcb_port make build/handoff/fcb_port/manifest.txt NUM_THREADS="$side"
} &
step build_scupper_fcb make scupper_fcb NUM_THREADS="$threads"
wait
# The top's run takes most cores; the project's own checks and the top's hand-off views go beside it on two
# threads, one after another.
side_threads=2
signoff_step signoff_scupper_fcb signoff run signoff/scupper_fcb.toml -j "$threads" "${release[@]}" &
{
  step scan_shift_scupper_fcb make scan_shift LEVEL=scupper_fcb
  step flat_timing make flat_timing NUM_THREADS="$side_threads"
  for level in fcb_port scupper_fcb; do
    step "clock_checks_$level" make clock_checks LEVEL=$level NUM_THREADS="$side_threads"
    step "cell_checks_$level" make cell_checks LEVEL=$level NUM_THREADS="$side_threads"
    step "floorplan_$level" make check_floorplan LEVEL=$level DB=build/$level/6_final.odb NUM_THREADS="$side_threads"
  done
  step reset_xprop bash scripts/reset_xprop.sh
  step handoff make handoff NUM_THREADS="$side_threads"
}
wait

passed=$(grep -l '^pass ' "$out"/*.result | wc -l)
open=$(grep -l '^OPEN ' "$out"/*.result | wc -l)
failed=$(grep -L -e '^pass ' -e '^OPEN ' "$out"/*.result | wc -l)
echo "signoff: $passed passed, $open open, $failed failed"
[ "$open" -eq 0 ] && [ "$failed" -eq 0 ]
