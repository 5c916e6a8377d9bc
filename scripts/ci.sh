#!/bin/bash
# the checks that run on every landing; prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."
threads="${NUM_THREADS:-4}"
# the flow stops at placement here, so the partition's views come from its placed database
export FLOW_TO=place
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# one step: its log in build/ci, its verdict in build/ci/NAME.result
step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" >"$out/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" >"$out/$name.result"
  fi
}

# three lanes side by side, sized to the machine's 15 cores
function_lane() {
  local level="$1"
  local cores="$2"
  step "function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/function_$level"
}

flow_lane() {
  step place_fcb_port make place LEVEL=fcb_port NUM_THREADS="$threads"
  step floorplan_fcb_port make check_floorplan LEVEL=fcb_port
  step early_fcb_port signoff run signoff/fcb_port.toml --early build/fcb_port/3_place.odb -j "$threads" --out "$out/early_fcb_port"
  step views_fcb_port make views_all NUM_THREADS="$threads"
  step synth_scupper_fcb make synth LEVEL=scupper_fcb NUM_THREADS="$threads"
  step early_scupper_fcb signoff run signoff/scupper_fcb.toml --early build/scupper_fcb/1_synth.v -j "$threads" --out "$out/early_scupper_fcb"
}

step lock signoff lock
step reset_xprop bash scripts/reset_xprop.sh
function_lane fcb_port 4 &
function_lane scupper_fcb 6 &
flow_lane &
wait

steps=(lock reset_xprop function_fcb_port function_scupper_fcb place_fcb_port floorplan_fcb_port early_fcb_port
  views_fcb_port synth_scupper_fcb early_scupper_fcb)
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ ! -f "$out/$name.result" ]; then
    echo "FAIL $name (did not run)"
    failed=$((failed + 1))
    continue
  fi
  cat "$out/$name.result"
  if grep -q '^pass' "$out/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
