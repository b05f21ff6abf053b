#!/bin/sh
# Build and run the reset state bench with Icarus
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
list=$root/tests/reset_state/registers.txt
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "RESET STATE FAIL: $*"
  exit 1
}

# Take the RTL as it is, or a copy with --patch FILE applied
patch_file=
if [ "$1" = "--patch" ]; then
  [ -n "$2" ] || fail "--patch needs a file"
  patch_file=$2
elif [ $# -gt 0 ]; then
  fail "unknown argument $1, expected --patch FILE"
fi
work=${BUILD_DIR:-$root/build}/reset_state/bench
source=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  work=$work.$(basename "$patch_file" .patch)
  source=$work/patched
  rm -rf "$source"
  mkdir -p "$source"
  cp -r "$root/rtl" "$source/"
  echo "applying $patch_file to a copy of rtl/"
  patch -s -p1 -d "$source" < "$patch_file" || fail "the patch does not apply"
fi
mkdir -p "$work"
echo "building in $work"

# Write the checks, one line a register of the committed list
[ -f "$list" ] || fail "missing $list"
awk -v checks="$work/registers_check.svh" '
  function mask(field,   bits, names, i) {
    split("ts_rst_n rx_rst_n pkt_rst_n core_rst_n", names, " ")
    bits = ""
    for (i = 1; i <= 4; i++) bits = bits (index("," field ",", "," names[i] ",") ? "1" : "0")
    return "4'\''b" bits
  }
  /^#/ || NF == 0 { next }
  NF != 4 { print "malformed line " NR ": " $0 > "/dev/stderr"; exit 1 }
  {
    printf "check(\"%s\", $isunknown(dut.%s), %s, %s, resets, after_clocks);\n", $1, $1, mask($3), mask($4) > checks
    count++
  }
  END { if (count == 0) exit 1; print count " registers from " FILENAME }
' "$list" || fail "cannot read $list"

# Collect the RTL and the kit models of the cells and macros
files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
print(" ".join(["-I" + sys.argv[2] + "/" + path for path in design.get("inc") or []]
               + ["-D" + define for define in design.get("defines") or []]
               + [sys.argv[2] + "/" + path for path in design["files"]]))
print(" ".join(design.get("macros") or []))' "$root" "$source") || fail "cannot read design.json"
rtl=$(echo "$files" | sed -n 1p)
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $(echo "$files" | sed -n 2p); do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
for model in $models; do
  [ -f "$model" ] || fail "missing model $model"
done

# Compile, which also resolves every register name
echo "compiling with iverilog"
# shellcheck disable=SC2086
iverilog -g2012 -o "$work/tb_reset_state.vvp" -s tb -I "$work" $models $rtl \
  "$root/tests/reset_state/tb_reset_state.sv" > "$work/build.log" 2>&1 || {
  grep -v "sorry:" "$work/build.log" | head -20
  fail "iverilog could not compile the bench, see $work/build.log"
}

# Run every reset together, then each alone
failed=
for reset in all core_rst_n pkt_rst_n rx_rst_n ts_rst_n; do
  echo "running +reset=$reset"
  vvp -n "$work/tb_reset_state.vvp" +reset=$reset 2>&1 | tee "$work/$reset.log"
  grep -q "^PASS $reset\$" "$work/$reset.log" || failed="$failed $reset"
done
[ -z "$failed" ] || fail "failed:$failed"
echo "RESET STATE PASS"
