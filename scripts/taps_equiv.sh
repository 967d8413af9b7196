#!/bin/bash
# Kupa-LEC-64 RTL at 1024 taps against release 1.5
# Usage: taps_equiv.sh [output folder]. Release 1.5's sources are the patched copy in build/select/src
# (make select-src).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
gold=$root/build/select/src/rtl
gate=$root/rtl64
out=${1:-$root/build/taps_equiv}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
failures=0

if [ ! -f "$gold/lec_core.sv" ]; then
  echo "taps_equiv: FAIL, no release 1.5 sources in $gold (make select-src)"
  exit 2
fi
if [ ! -f "$gate/lec_core64.sv" ]; then
  echo "taps_equiv: FAIL, no sources in $gate"
  exit 2
fi
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  if [ ! -f "$platform/lib/${macro}_slow_1p08V_125C.lib" ]; then
    echo "taps_equiv: FAIL, no Liberty view of $macro under $platform"
    exit 2
  fi
done

rm -rf "$out"
mkdir -p "$out"

# Model the kit cells that the RTL instantiates
# The clock gate is an AND of the clock and its enables here, because its output reaches only clock pins, which
# the proof does not follow. The SRAMs stay black boxes and are matched by their inputs.
cat > "$out/cells.sv" <<'EOF'
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule

module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tiehi (output logic L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output logic L_LO);
  assign L_LO = 1'b0;
endmodule

module sg13g2_IOPadIn (inout wire pad, output logic p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout wire pad, input logic c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
EOF

macros=""
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  macros="${macros}read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
"
done

# Prove one module of the gate tree equal to one of release 1.5, with the gate's parameters and any extra
# commands applied to the gate side before the equivalence cells are made
prove() {
  local name=$1 gold_top=$2 gate_top=$3 gate_tree=$4 options=$5 gold_extra=$6 gate_extra=$7
  local work=$out/$name
  mkdir -p "$work"
  cat > "$work/equiv.ys" <<EOF
$macros
read_slang --top $gold_top $options $out/cells.sv $gold/*.sv
proc
memory
flatten
rename -top gold
$gold_extra
design -stash gold
$macros
read_slang --top $gate_top $options $out/cells.sv $gate_tree/*.sv
proc
memory
flatten
rename -top gate
$gate_extra
design -stash gate
$macros
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct -fwd
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
EOF
  if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
    verdict=proved
  elif grep -q "Executing EQUIV_SIMPLE" "$work/equiv.log"; then
    verdict=different
  else
    verdict=unread
  fi
}

# Report one module's verdict against the expected one
expect() {
  local name=$1 wanted=$2
  local cells
  cells=$(grep -o "Found [0-9]* \$equiv cells in equiv" "$out/$name/equiv.log" | tail -1 | cut -d' ' -f2 || true)
  echo "  $name: $verdict${cells:+, $cells equivalence points}"
  if [ "$verdict" != "$wanted" ]; then
    if [ "$verdict" != proved ]; then
      grep -E "unproven [$]equiv cells in module|Unproven|ERROR|error:" "$out/$name/equiv.log" | head -5 | sed 's/^/    /'
    fi
    failures=$((failures + 1))
  fi
}

# Compare the files that the derivative keeps unchanged
echo "taps_equiv: files unchanged from release 1.5"
for source in "$gold"/*.sv; do
  file=$(basename "$source")
  if [ -f "$gate/$file" ] && cmp -s "$source" "$gate/$file"; then
    echo "  $file: same text"
  fi
done

# Prove the units, each with its own submodules
taps="-G TAPS=1024"
ident="-G CHIP_ID=16'h4C45 -G REVISION=16'h0105"

echo "taps_equiv: units at 1024 taps"
for unit in lec_lane lec_sequencer lec_channel_unit lec_regs lec_tdm lec_spi lec_g711; do
  case $unit in
    lec_lane|lec_sequencer|lec_channel_unit) parameters=$taps ;;
    lec_regs) parameters=$ident ;;
    *) parameters="" ;;
  esac
  prove "$unit" "$unit" "$unit $parameters" "$gate" "" "" ""
  expect "$unit" proved
done

# Prove the partition whole, SRAM wrappers and parameter passing included
echo "taps_equiv: partition"
prove lec_core64 lec_core "lec_core64 $taps $ident" "$gate" "" "" ""
expect lec_core64 proved

# Prove the chip top around its core as a black box, which the partition check covers
# The core's parameters are removed on both sides so that the two black boxes compare by their pins alone.
core_parameters="-unset LANES -unset TAPS -unset CHIP_ID -unset REVISION -unset ADDR_BITS -unset SHORT_LANES"
core_parameters="$core_parameters -unset LONG_LANES -unset k"
echo "taps_equiv: chip"
prove kupa_lec64 kupa_lec kupa_lec64 "$gate" "--blackboxed-module lec_core --blackboxed-module lec_core64" \
  "setparam $core_parameters t:lec_core" \
  "chtype -map lec_core64 lec_core t:lec_core64
setparam $core_parameters t:lec_core"
expect kupa_lec64 proved

# Copy the tree with one line of one file changed
change() {
  local name=$1 file=$2 script=$3
  cp -r "$gate" "$out/$name.rtl"
  sed -i "$script" "$out/$name.rtl/$file"
  if [ "$(diff "$gate/$file" "$out/$name.rtl/$file" | grep -c '^>' || true)" != 1 ]; then
    echo "taps_equiv: FAIL, the self-test's edit of $file did not change exactly one line"
    exit 2
  fi
}

# Refute a deliberate change at each level, so that a proof that holds whatever the sources say is caught
echo "taps_equiv: self-test, one change per level"
change changed_sequencer lec_sequencer.sv 's/RUN_LANES_DONE = LANE_TAPS + 11;/RUN_LANES_DONE = LANE_TAPS + 10;/'
prove changed_sequencer lec_sequencer "lec_sequencer $taps" "$out/changed_sequencer.rtl" "" "" ""
expect changed_sequencer different

change changed_partition lec_core64.sv 's/\.cmd_hist_first  (hist_first),/.cmd_hist_first  (hist_shift),/'
prove changed_partition lec_core "lec_core64 $taps $ident" "$out/changed_partition.rtl" "" "" ""
expect changed_partition different

change changed_chip kupa_lec64.sv 's/\.pad  (tdm_sin),/.pad  (tdm_rin),/'
prove changed_chip kupa_lec kupa_lec64 "$out/changed_chip.rtl" \
  "--blackboxed-module lec_core --blackboxed-module lec_core64" \
  "setparam $core_parameters t:lec_core" \
  "chtype -map lec_core64 lec_core t:lec_core64
setparam $core_parameters t:lec_core"
expect changed_chip different

# Report
if [ "$failures" -ne 0 ]; then
  echo "taps_equiv: FAIL, $failures checks not as expected, logs in $out"
  exit 1
fi
echo "taps_equiv: PASS, 9 modules proved equal to release 1.5 at 1024 taps and 3 deliberate changes refuted"
