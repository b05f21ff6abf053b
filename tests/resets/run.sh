#!/bin/sh
# Build and run the reset bench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$(cd "${RTL_ROOT:-$root/rtl}" && pwd)
work=${BUILD_DIR:-$root/build}/tests/resets
bench=$root/tests/resets
mkdir -p "$work"

# Take a gate-level netlist of the top in place of the RTL
netlist=
if [ "$1" = "--netlist" ]; then
  if [ ! -f "$2" ]; then
    echo "run.sh: --netlist needs a netlist file"
    exit 2
  fi
  netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
  shift 2
fi

# Pick the lanes of a single run out of the arguments
lanes=3
arguments=
for argument in "$@"; do
  case "$argument" in
    +lanes=*) lanes=${argument#+lanes=} ;;
    *) arguments="$arguments $argument" ;;
  esac
done
if [ -n "$netlist" ] && [ "$lanes" != 3 ]; then
  echo "run.sh: a netlist runs at LANES 3 only"
  exit 2
fi

# Make the cell models and tie the netlist's own inputs to 0
prepare_netlist() {
  models=$work/netlist
  mkdir -p "$models"
  liberty=${PDK_ROOT:?run.sh: PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  echo "writing cell models from $liberty into $models"
  (cd "$models" && yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr cells.v") \
    > "$models/cells.log" 2>&1 || {
    echo "run.sh: yosys could not read $liberty, see $models/cells.log"
    exit 1
  }
  python3 - "$netlist" "$models/netlist_inputs.svh" <<'PYTHON'
import re, sys
known = {"core_clk", "pkt_clk", "rx_clk", "ts_clk", "scan_clk", "core_rst_n", "pkt_rst_n", "rx_rst_n", "ts_rst_n",
         "sample_i", "sample_q", "sample_valid", "gps_time", "gps_pps", "pkt_in_data", "pkt_in_valid", "pkt_in_first",
         "pkt_out_ready", "test_mode", "scan_en", "scan_in"}
text = open(sys.argv[1]).read()
top = re.search(r"^module\s+sextans_ssb\b(.*?)^endmodule", text, re.S | re.M)
if top is None:
    sys.exit("run.sh: the netlist has no module sextans_ssb")
inputs = re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", top.group(1), re.M)
extra = [name for name in inputs if name not in known]
with open(sys.argv[2], "w") as handle:
    for name in extra:
        handle.write(f"    .{name} ('0),\n")
print(f"{len(inputs)} netlist inputs, {len(extra)} held at 0: {' '.join(extra) or 'none'}")
PYTHON
}

# Build the bench for LANES $1 into $obj
build() {
  if [ -n "$netlist" ]; then
    obj=$work/obj_netlist
    prepare_netlist
    sources="$models/cells.v $bench/cell_models.sv $netlist"
    options="-DNETLIST -I$models -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH"
    echo "building the netlist bench in $obj from $netlist"
  else
    obj=$work/obj_lanes$1
    # Take the file list that belongs to the RTL root when there is one
    design=$(dirname "$rtl_root")
    [ -f "$design/design.json" ] || design=$root
    sources="$bench/cell_models.sv $(python3 -c '
import json, sys
files = json.load(open(sys.argv[1] + "/design.json"))["files"]
print(" ".join(sys.argv[2] + f[3:] if f.startswith("rtl/") else sys.argv[1] + "/" + f for f in files))' "$design" "$rtl_root")"
    options=
    echo "building LANES $1 in $obj from $rtl_root"
  fi
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style $options -GLANES="$1" \
    --top-module tb_resets --Mdir "$obj" -o tb_resets $sources "$bench/tb_resets.sv" > "$obj.log" 2>&1 || {
    tail -n 20 "$obj.log"
    echo "run.sh: the build failed, see $obj.log"
    exit 1
  }
}

# Run one case with the arguments given
if [ -n "$arguments" ]; then
  build "$lanes"
  log=$work/run.log
  echo "running$arguments at LANES $lanes"
  # shellcheck disable=SC2086
  "$obj/tb_resets" $arguments | tee "$log"
  grep -q "^RUN .*: PASS" "$log"
  exit
fi

# Run every case at each lanes count and speed grade
status=0
if [ -n "$netlist" ]; then lane_counts=3; else lane_counts="3 6"; fi
for lanes in $lane_counts; do
  build "$lanes"
  for grade in 115m2 122m88; do
    for test in core_reset_clock_stopped pkt_reset_clock_stopped pkt_reset_clock_stopped_detect \
      detect_mask_zero core_reset_drop core_reset_release_edge rx_reset_core_clock_stopped \
      rx_reset_twice_core_clock_stopped rx_reset_twice_core_clock_stopped_detect; do
      name=lanes${lanes}_${grade}_$test
      [ -n "$netlist" ] && name=netlist_${grade}_$test
      echo "running +test=$test +grade=$grade at LANES $lanes"
      "$obj/tb_resets" "+test=$test" "+grade=$grade" > "$work/$name.log" 2>&1 || true
      grep "^FAIL\|^RUN" "$work/$name.log" || echo "RUN $test: FAIL, no verdict"
      grep -q "^RUN .*: PASS" "$work/$name.log" || status=1
    done
  done
done
[ $status -eq 0 ] && echo "all runs passed" || echo "some runs failed"
exit $status
