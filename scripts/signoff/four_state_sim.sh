#!/bin/bash
# Four-state reset check of the top RTL
set -u
cd "$(dirname "$0")/../.."
work=${FOUR_STATE_WORK:-build/checks/four_state}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# Take the RTL list from design.json, with any replaced files
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#files[@]}" -eq 0 ]; then
  echo "FAIL: design.json lists no RTL"
  exit 1
fi
for replacement in ${FOUR_STATE_REPLACE:-}; do
  original=${replacement%%=*}
  for index in "${!files[@]}"; do
    if [ "${files[$index]}" = "$original" ]; then
      files[$index]=${replacement#*=}
      echo "four_state_sim: $original replaced by ${replacement#*=}"
    fi
  done
done
for file in "${files[@]}" "$cells"; do
  if [ ! -r "$file" ]; then
    echo "FAIL: cannot read $file"
    exit 1
  fi
done

# Compile with the macro models and the kit's clock gate model
echo "four_state_sim: compiling ${#files[@]} RTL files with iverilog"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_driver \
    scripts/signoff/four_state_driver.sv "${files[@]}" rtl/models/*.sv "$cells" >"$work/iverilog.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/iverilog.log" | tail -n 20
  echo "FAIL: iverilog could not compile the top"
  exit 1
fi

# Run each phase of axi_phase against the reset release
failed=0
for phase in 0 1; do
  log=$work/phase$phase.log
  vvp -n "$work/four_state.vvp" +phase=$phase >"$log" 2>&1
  grep -E "^(four_state|UNKNOWN)" "$log" | head -n 40
  result=$(grep -E "^RESULT phase $phase " "$log")
  if [ -z "$result" ]; then
    echo "FAIL: phase $phase gave no result, see $log"
    failed=1
    continue
  fi
  echo "$result"
  if ! grep -q ", 0 with an unknown control output" <<<"$result"; then
    echo "FAIL: phase $phase left control outputs unknown after reset"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "four_state_sim: FAILED"
  exit 1
fi
echo "four_state_sim: passed"
