#!/bin/bash
# Element queue depth against throughput
set -u
cd "$(dirname "$0")/.."
work=${QUEUE_DEPTH_WORK:-build/verif/queue_depth}
threads=${QUEUE_DEPTH_THREADS:-2}
shallow_depth=8
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=(tb/rdo_tb_pkg.sv tb/rdo_se_driver.sv tb/rdo_rate_monitor.sv tb/rdo_axi_master.sv tb/daisy_rdo_tb.sv)

# Read the design's own depth
design_depth=$(sed -n 's/^ *parameter int SE_QUEUE_DEPTH = \([0-9][0-9]*\).*$/\1/p' rtl/lane/rdo_lane.sv)
if [ -z "$design_depth" ]; then
  echo "FAIL: no SE_QUEUE_DEPTH default found in rtl/lane/rdo_lane.sv"
  exit 1
fi
if [ ! -r "$cells" ]; then
  echo "FAIL: cannot read $cells"
  exit 1
fi
echo "queue_depth_check: design depth $design_depth, shallow depth $shallow_depth"

# Build the bench on a copy of the RTL with the given depth and run the workload
# The bench does not override parameters, so the depth is changed in the copy's default.
measure() {
  local depth=$1
  local folder=$work/depth$depth
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  sed -i "s/^\( *parameter int SE_QUEUE_DEPTH = \)[0-9][0-9]*/\1$depth/" "$folder/rtl/lane/rdo_lane.sv"
  if ! grep -q "parameter int SE_QUEUE_DEPTH = $depth\$" "$folder/rtl/lane/rdo_lane.sv"; then
    echo "FAIL: depth $depth was not set in the copy" >&2
    return 1
  fi

  echo "queue_depth_check: building the bench at depth $depth" >&2
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal \
      --top-module daisy_rdo_tb -Mdir "$folder/obj" "${bench[@]}" \
      "$folder"/rtl/common/*.sv "$folder"/rtl/models/*.sv "$folder"/rtl/lane/*.sv "$folder"/rtl/top/*.sv \
      "$cells" >"$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log" >&2
    echo "FAIL: the bench did not build at depth $depth, see $folder/build.log" >&2
    return 1
  fi

  echo "queue_depth_check: running +test=workload at depth $depth" >&2
  "$folder/obj/Vdaisy_rdo_tb" +test=workload +seed=1 +period_ns=0.943 >"$folder/workload.log" 2>&1
  if ! grep -qx "BENCH PASS" "$folder/workload.log" || grep -q "BENCH FAIL" "$folder/workload.log"; then
    grep "BENCH FAIL" "$folder/workload.log" | head -n 5 >&2
    echo "FAIL: the workload did not pass at depth $depth, see $folder/workload.log" >&2
    return 1
  fi
  local figure
  figure=$(sed -n 's/^FIGURE bins_per_cycle \([0-9.][0-9.]*\)$/\1/p' "$folder/workload.log")
  if [ -z "$figure" ]; then
    echo "FAIL: no bins_per_cycle figure at depth $depth" >&2
    return 1
  fi
  echo "$figure"
}

mkdir -p "$work"
if ! design_figure=$(measure "$design_depth"); then
  exit 1
fi
if ! shallow_figure=$(measure "$shallow_depth"); then
  exit 1
fi

# Compare the two figures
echo "bins_per_cycle at depth $design_depth: $design_figure"
echo "bins_per_cycle at depth $shallow_depth: $shallow_figure"
failed=0
if [ "$design_figure" != "4.000" ]; then
  echo "FAIL: depth $design_depth gives $design_figure, expected 4.000"
  failed=1
fi
if ! awk -v value="$shallow_figure" 'BEGIN { exit !(value < 4.0) }'; then
  echo "FAIL: depth $shallow_depth gives $shallow_figure, expected below 4.0"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "queue_depth_check: FAILED"
  exit 1
fi
echo "queue_depth_check: passed"
