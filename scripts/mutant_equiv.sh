#!/bin/bash
# Equivalence proofs of the surviving chip and partition mutants, on one release's modules
# Usage: mutant_equiv.sh 1.0|1.1|1.2|1.3|1.4|1.5|64 [output folder]. Release 1.1's modules are the patched copy in
# build/bypass/src (make bypass-src), release 1.2's that in build/spares/src (make spares-src), release 1.3's that in
# build/overrun/src (make overrun-src), release 1.4's that in build/reframe/src (make reframe-src) and release 1.5's
# that in build/select/src (make select-src). Releases 1.2 to 1.5 keep release 1.1's channel unit, and release 1.3
# adds the conflict term to the sequencer, which releases 1.4 and 1.5 keep, so the mutated lines sit lower and those
# modules have the BYPASS ports. Mode 64 proves Kupa-LEC-64's survivors on rtl64, which has release 1.5's function
# with the tail length as the parameter TAPS (512 by default).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
release=${1:-}
label="release $release"
case $release in
  1.0)
    rtl=$root/rtl
    out=${2:-$root/build/mutant_equiv}
    sync_mutant=14
    noise_mutant=33
    line33=734
    line97=387
    ;;
  1.1)
    rtl=$root/build/bypass/src/rtl
    out=${2:-$root/build/mutant_equiv_bypass}
    sync_mutant=14
    noise_mutant=33
    line33=741
    line97=389
    ;;
  1.2)
    rtl=$root/build/spares/src/rtl
    out=${2:-$root/build/mutant_equiv_spares}
    sync_mutant=15
    noise_mutant="release 1.0's 33"
    line33=741
    line97=389
    line103=542
    line_status=581
    ;;
  1.3)
    rtl=$root/build/overrun/src/rtl
    out=${2:-$root/build/mutant_equiv_overrun}
    sync_mutant=15
    noise_mutant=33
    line33=741
    line97=396
    line_start=526
    line_nlp=531
    line_seen=535
    line_read=314
    nlp_mutant=96
    read_mutant=104
    ;;
  1.4)
    rtl=$root/build/reframe/src/rtl
    out=${2:-$root/build/mutant_equiv_reframe}
    sync_mutant=15
    noise_mutant=33
    line33=741
    line97=396
    line_start=526
    line_nlp=531
    line_seen=535
    line_read=314
    nlp_mutant=95
    read_mutant=103
    ;;
  1.5)
    rtl=$root/build/select/src/rtl
    out=${2:-$root/build/mutant_equiv_select}
    sync_mutant=15
    noise_mutant="release 1.4's 33"
    line33=741
    line97=396
    line_start=526
    line_nlp=531
    line_seen=535
    line_read=314
    nlp_mutant=95
    read_mutant=103
    ;;
  64)
    rtl=$root/rtl64
    out=${2:-$root/build/mutant_equiv64}
    label=Kupa-LEC-64
    sync_mutant=15
    noise_mutant=33
    line33=742
    line97=402
    line_start=527
    line_nlp=532
    line_seen=536
    line_read=315
    line_shift=552
    nlp_mutant=96
    read_mutant=104
    ;;
  *)
    echo "mutant_equiv: FAIL, give the release, 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5, or 64 for Kupa-LEC-64"
    exit 2
    ;;
esac
if [ ! -f "$rtl/lec_sequencer.sv" ]; then
  echo "mutant_equiv: FAIL, no sources in $rtl"
  exit 2
fi
failures=0

rm -rf "$out"
mkdir -p "$out"

# Model the kit's clock gate: a latch open while CLK is low, ANDed with CLK
cat > "$out/cells.sv" <<'EOF'
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
EOF

# Wrap the miter so that its exposed signals can carry invariants; bad is the one property
cat > "$out/wrap.py" <<'EOF'
import json
import sys

ports = json.load(open(sys.argv[1]))['modules']['miter']['ports']
body = open(sys.argv[2]).read()
inputs = [name for name, port in ports.items() if port['direction'] == 'input']
declarations = []
connections = []
for name, port in ports.items():
    width = len(port['bits'])
    vector = f'[{width - 1}:0] ' if width > 1 else ''
    if port['direction'] == 'input':
        declarations.append(f'  input {vector}{name};')
        connections.append(f'    .{name}({name})')
    else:
        declarations.append(f'  wire {vector}{name.replace(".", "_")};')
        connections.append(f'    .\\{name} ({name.replace(".", "_")})')
print('module proof (' + ', '.join(inputs + ['bad']) + ');')
print('\n'.join(declarations))
print('  output bad;')
print('  miter u_miter (\n' + ',\n'.join(connections) + '\n  );')
print(body)
print('endmodule')
EOF

# Copy the sources and apply one mutation with sed; exactly the expected number of lines must change
make_copies() {
  local work=$1 file=$2 changed=$3 script=$4
  shift 4
  mkdir -p "$work/gold" "$work/gate"
  for source in "$@"; do
    cp "$rtl/$source" "$work/gold/"
    cp "$rtl/$source" "$work/gate/"
  done
  sed -e "$script" "$work/gold/$file" > "$work/gate/$file"
  local count
  count=$(diff "$work/gold/$file" "$work/gate/$file" | grep -c '^>' || true)
  if [ "$count" != "$changed" ]; then
    echo "mutant_equiv: sed changed $count lines of $file, expected $changed"
    exit 2
  fi
}

# Build the miter of gold and gate harnesses, expose the invariant signals and write one AIGER per property
build_miter() {
  local work=$1 tops=$2 sources=$3 harness=$4 clocking=$5 exposed=$6 invariant=$7 kept=${8:-}
  local side signal keep_commands=""
  for signal in $kept; do
    keep_commands+="setattr -set keep 1 w:$signal"$'\n'
  done
  : > "$work/build.ys"
  for side in gold gate; do
    cat >> "$work/build.ys" <<EOF
read_slang -j 1 $tops $out/cells.sv $(for source in $sources; do printf '%s ' "$work/$side/$source"; done)
read_verilog -formal $work/harness.v
hierarchy -top proof_top
proc
flatten
${keep_commands}opt_clean
rename proof_top $side
design -stash $side
EOF
  done
  cat >> "$work/build.ys" <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
$(for signal in $exposed; do printf 'expose w:gold.%s\nexpose w:gate.%s\n' "$signal" "$signal"; done)
write_json $work/miter.json
write_rtlil $work/miter.il
EOF
  printf '%s\n' "$harness" > "$work/harness.v"
  yosys -q -l "$work/build.log" "$work/build.ys" > /dev/null 2>&1

  printf '%s\n' "$invariant" > "$work/invariant.v"
  printf '  assign bad = trigger;\n' > "$work/outputs.v"
  python3 "$out/wrap.py" "$work/miter.json" "$work/invariant.v" > "$work/proof.v"
  python3 "$out/wrap.py" "$work/miter.json" "$work/outputs.v" > "$work/outputs_proof.v"

  local property
  for property in proof outputs_proof; do
    cat > "$work/$property.ys" <<EOF
read_rtlil $work/miter.il
read_verilog -formal $work/$property.v
hierarchy -top proof
flatten
delete t:\$scopeinfo
memory -nomap
memory_map
opt -fast
$clocking
techmap
opt -fast
dffunmap
setundef -zero -init
aigmap
opt_clean
write_aiger -zinit $work/$property.aig
EOF
    yosys -q -l "$work/$property.log" "$work/$property.ys" > /dev/null 2>&1
  done
}

# Classify an ABC run: proved, counterexample or undecided
abc_verdict() {
  if grep -q 'Property proved' "$1"; then
    echo proved
  elif grep -q 'was asserted in frame' "$1"; then
    echo counterexample
  else
    echo undecided
  fi
}

# Prove the miter with its invariants from a start of zeros; a negative run must instead reach an output difference
# A negative run uses BMC on both properties, because PDR can spend its whole time limit on a miter that fails
# only after some 70 cycles. Each BMC run has 900 s, since the channel unit's self-test for mutant 92 needs 40
# frames, about 240 s on an idle machine and more beside the sign-off runs.
check() {
  local work=$1 expect=$2 verdict outputs
  if [ "$expect" = proved ]; then
    yosys-abc -c "read_aiger $work/proof.aig; &get; &scorr; &put; pdr -T 600" > "$work/pdr.log" 2>&1 || true
    verdict=$(abc_verdict "$work/pdr.log")
    echo "  $(basename "$work"): $verdict ($(grep -E 'Property proved|asserted|UNDECIDED|timeout' "$work/pdr.log" | tail -1))"
    if [ "$verdict" != proved ]; then
      failures=$((failures + 1))
    fi
    return
  fi
  yosys-abc -c "read_aiger $work/proof.aig; &get; &scorr; &put; bmc3 -F 300 -T 900" > "$work/bmc_proof.log" 2>&1 \
    || true
  verdict=$(abc_verdict "$work/bmc_proof.log")
  yosys-abc -c "read_aiger $work/outputs_proof.aig; &get; &scorr; &put; bmc3 -F 300 -T 900" > "$work/bmc.log" 2>&1 || true
  outputs=$(abc_verdict "$work/bmc.log")
  echo "  $(basename "$work"): proof $verdict, outputs $outputs ($(grep -E 'asserted' "$work/bmc.log" | tail -1))"
  if [ "$verdict" = proved ] || [ "$outputs" != counterexample ]; then
    failures=$((failures + 1))
  fi
}

# Mutant 14: the second load toggle synchronizer's output inverted
# The sign-off inverts stage2_q of g_load_sync[1] alone, whose only reader is q, so the inversion is applied to that
# instance's q in lec_tdm. The clocks are held low in the first step, so that no edge takes a flip-flop input
# sampled before time zero.
harness_tdm='module proof_top (
  input        bclk, bclk_rst_n, fsync, rin, sin, clk, clk_rst_n, scan_en,
  input        out_load_next, out_load,
  input  [4:0] out_slot,
  input  [7:0] out_sout, out_rout,
  output       sout, rout, arrival_next, arrival_valid,
  output [4:0] arrival_slot,
  output [7:0] arrival_rin, arrival_sin
);
  reg started = 1'"'"'b0;
  always @($global_clock) started <= 1'"'"'b1;
  lec_tdm u_tdm (
    .bclk(bclk & started), .bclk_rst_n(bclk_rst_n), .fsync(fsync), .rin(rin), .sin(sin), .sout(sout), .rout(rout),
    .clk(clk & started), .clk_rst_n(clk_rst_n), .scan_en(scan_en),
    .arrival_next(arrival_next), .arrival_valid(arrival_valid), .arrival_slot(arrival_slot),
    .arrival_rin(arrival_rin), .arrival_sin(arrival_sin),
    .out_load_next(out_load_next), .out_load(out_load), .out_slot(out_slot), .out_sout(out_sout),
    .out_rout(out_rout)
  );
endmodule'
# Replace text in a harness, such as the BYPASS ports of releases 1.1 and 1.2; each replacement must find its text
edit_harness() {
  local name=$1 text
  text=${!name}
  shift
  while [ $# -gt 0 ]; do
    if [[ $text != *"$1"* ]]; then
      echo "mutant_equiv: FAIL, no '$1' in $name"
      exit 2
    fi
    text=${text//"$1"/"$2"}
    shift 2
  done
  printf -v "$name" '%s' "$text"
}

sync_output='s/^\(      \.q     \)(load_toggle_sync\[buffer\])/\1(load_toggle_stage2[buffer])/'
sync_declare='/^  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_load_sync/i\  logic [1:0] load_toggle_stage2;'

echo "mutant_equiv: $sync_mutant, lec_sync.sv:15, g_load_sync[1].u_sync.stage2_q inverted"
make_copies "$out/m14" lec_tdm.sv 3 \
  "$sync_output;$sync_declare"'\n  assign load_toggle_sync = load_toggle_stage2 ^ 2'"'"'b10;' \
  lec_tdm.sv lec_sync.sv lec_clock_gate.sv
build_miter "$out/m14" "--top lec_tdm" "lec_sync.sv lec_clock_gate.sv lec_tdm.sv" "$harness_tdm" clk2fflogic "" \
  '  assign bad = trigger;'
check "$out/m14" proved

echo "mutant_equiv: self-test, the same stage2_q stuck at 0"
make_copies "$out/m14_stuck" lec_tdm.sv 3 \
  "$sync_output;$sync_declare"'\n  assign load_toggle_sync = load_toggle_stage2 \& 2'"'"'b01;' \
  lec_tdm.sv lec_sync.sv lec_clock_gate.sv
build_miter "$out/m14_stuck" "--top lec_tdm" "lec_sync.sv lec_clock_gate.sv lec_tdm.sv" "$harness_tdm" clk2fflogic "" \
  '  assign bad = trigger;'
check "$out/m14_stuck" counterexample

# Mutant 33: the noise multiply condition stuck at 1
# u_state takes state_wdata only in a write, so the harness compares it only then.
harness_channel='module proof_top (
  input          clk, rst_n,
  input  [63:0]  state_rdata,
  input          pass_start, pass_init,
  input  [4:0]   pass_channel,
  input          pass_alaw, pass_freeze, pass_nlp_en,
  input  [15:0]  pass_mu,
  input          lanes_done,
  input  [159:0] lane_acc_y,
  input  [123:0] lane_acc_d,
  input  [59:0]  lane_wmax, lane_xmax,
  input          access_valid, access_store,
  input  [4:0]   access_channel,
  input  [7:0]   access_rin, access_sin,
  output         state_enable, state_write,
  output [7:0]   state_addr,
  output [63:0]  state_written, state_wmask,
  output         params_valid,
  output [15:0]  lane_step,
  output [5:0]   lane_shift,
  output [7:0]   lane_floor,
  output [2:0]   lane_gain_shift,
  output [15:0]  lane_x_new,
  output [7:0]   lane_head,
  output         pass_done, status_double_talk, status_nlp_active,
  output         access_ready, access_done,
  output [7:0]   access_sout, access_rout,
  output         cu_busy
);
  wire [63:0] state_wdata;
  lec_channel_unit u_chan (
    .clk(clk), .rst_n(rst_n),
    .state_enable(state_enable), .state_write(state_write), .state_addr(state_addr), .state_wdata(state_wdata),
    .state_wmask(state_wmask), .state_rdata(state_rdata),
    .pass_start(pass_start), .pass_init(pass_init), .pass_channel(pass_channel), .pass_alaw(pass_alaw),
    .pass_freeze(pass_freeze), .pass_nlp_en(pass_nlp_en), .pass_mu(pass_mu), .params_valid(params_valid),
    .lane_step(lane_step), .lane_shift(lane_shift), .lane_floor(lane_floor), .lane_gain_shift(lane_gain_shift),
    .lane_x_new(lane_x_new), .lane_head(lane_head), .lanes_done(lanes_done),
    .lane_acc_y(lane_acc_y), .lane_acc_d(lane_acc_d), .lane_wmax(lane_wmax), .lane_xmax(lane_xmax),
    .pass_done(pass_done), .status_double_talk(status_double_talk), .status_nlp_active(status_nlp_active),
    .access_valid(access_valid), .access_store(access_store), .access_channel(access_channel),
    .access_rin(access_rin), .access_sin(access_sin), .access_ready(access_ready), .access_done(access_done),
    .access_sout(access_sout), .access_rout(access_rout), .cu_busy(cu_busy)
  );
  assign state_written = (state_enable && state_write) ? state_wdata : 64'"'"'d0;
endmodule'
if [ "$release" != 1.0 ]; then
  edit_harness harness_channel \
    'pass_alaw, pass_freeze, pass_nlp_en,' 'pass_alaw, pass_freeze, pass_nlp_en, pass_bypass,' \
    '.pass_nlp_en(pass_nlp_en), .pass_mu' '.pass_nlp_en(pass_nlp_en), .pass_bypass(pass_bypass), .pass_mu'
fi
channel_exposed="u_chan.phase_q u_chan.count_q u_chan.product_q u_chan.comfort_noise_q u_chan.output_sample_q u_chan.sout_q"

# The product register may differ from the start of the start phase to its reload at 12, in the lane run, and up to
# the finish reload at 6; every other register of the unit is the same in both copies.
channel_invariant='  localparam INIT = 3'"'"'d1, START = 3'"'"'d2, RUN = 3'"'"'d3, FINISH = 3'"'"'d4;
  wire [2:0] phase = gold_u_chan_phase_q;
  wire [5:0] count = gold_u_chan_count_q;
  wire counts_in_range = phase <= FINISH && (phase != INIT || count <= 6'"'"'d8)
                         && (phase != START || count <= 6'"'"'d29) && (phase != FINISH || count <= 6'"'"'d40);
  wire product_may_differ = (phase == START && count >= 6'"'"'d1 && count <= 6'"'"'d12) || phase == RUN
                            || (phase == FINISH && count <= 6'"'"'d6);
  wire same_control = gold_u_chan_phase_q == gate_u_chan_phase_q && gold_u_chan_count_q == gate_u_chan_count_q;
  wire same_product = gold_u_chan_product_q == gate_u_chan_product_q;
  wire same_results = gold_u_chan_comfort_noise_q == gate_u_chan_comfort_noise_q
                      && gold_u_chan_output_sample_q == gate_u_chan_output_sample_q
                      && gold_u_chan_sout_q == gate_u_chan_sout_q;
  assign bad = trigger || !counts_in_range || !same_control || !(same_product || product_may_differ)
               || !same_results;'

echo "mutant_equiv: $noise_mutant, lec_channel_unit.sv:$line33 of $label, noise multiply condition stuck at 1"
make_copies "$out/m33" lec_channel_unit.sv 1 \
  "${line33}s/count_q > START_NOISE_LOAD && count_q <= START_NOISE_LAST/1'b1/" \
  lec_channel_unit.sv lec_g711.sv
build_miter "$out/m33" "--top lec_channel_unit" "lec_g711.sv lec_channel_unit.sv" "$harness_channel" async2sync \
  "$channel_exposed" "$channel_invariant"
check "$out/m33" proved

echo "mutant_equiv: self-test, the same condition stuck at 0"
make_copies "$out/m33_stuck" lec_channel_unit.sv 1 \
  "${line33}s/count_q > START_NOISE_LOAD && count_q <= START_NOISE_LAST/1'b0/" \
  lec_channel_unit.sv lec_g711.sv
build_miter "$out/m33_stuck" "--top lec_channel_unit" "lec_g711.sv lec_channel_unit.sv" "$harness_channel" \
  async2sync "$channel_exposed" "$channel_invariant"
check "$out/m33_stuck" counterexample

# Mutant 97: run_now taken from params_valid in every state
# The sequencer's history commands reach the lanes and their SRAMs only through flip-flops on the lane clock, so
# the harness adds those flip-flops behind the lane gate and compares them instead; the channel unit drives
# params_valid and runs on its own gate. scan_en is low, as in operation.
harness_pass='module proof_top (
  input          clk, rst_n,
  input          arrival_next, arrival_valid,
  input  [4:0]   arrival_slot,
  input  [7:0]   arrival_rin, arrival_sin,
  input  [31:0]  chan_enable, chan_alaw, chan_freeze, chan_nlp_en,
  input  [15:0]  mu,
  input  [63:0]  state_rdata,
  input  [159:0] lane_acc_y,
  input  [123:0] lane_acc_d,
  input  [59:0]  lane_wmax, lane_xmax,
  output         out_load_next, out_load,
  output [4:0]   out_slot,
  output [7:0]   out_sout, out_rout,
  output         overrun_next, overrun,
  output [31:0]  chan_initialized,
  output         status_valid,
  output [4:0]   status_channel,
  output         status_double_talk, status_nlp_active, pass_done_next, pass_done,
  output [8:0]   pass_cycles,
  output         state_enable, state_write,
  output [7:0]   state_addr,
  output [63:0]  state_wdata, state_wmask,
  output [15:0]  lane_step,
  output [5:0]   lane_shift,
  output [7:0]   lane_floor,
  output [2:0]   lane_gain_shift,
  output [15:0]  lane_x_new,
  output [7:0]   lane_head,
  output         lane_init, coef_enable, coef_write,
  output [10:0]  coef_addr,
  output         hist_write, hist_shift, hist_first, tap_valid,
  output [1:0]   tap_phase,
  output         tap_first, tap_last, lanes_done,
  output reg     lane_hist_enable,
  output reg [10:0] lane_hist_addr,
  output reg [1:0]  lane_hist_offset
);
  reg started = 1'"'"'b0;
  always @($global_clock) started <= 1'"'"'b1;
  wire clk_root = clk & started;

  wire        pass_start, pass_init, pass_alaw, pass_freeze, pass_nlp_en, params_valid;
  wire [4:0]  pass_channel;
  wire [15:0] pass_mu;
  wire        unit_pass_done, unit_double_talk, unit_nlp_active, cu_busy;
  wire        access_valid, access_store, access_ready, access_done;
  wire [4:0]  access_channel;
  wire [7:0]  access_rin, access_sin, access_sout, access_rout;
  wire        hist_enable;
  wire [10:0] hist_addr;
  wire [1:0]  hist_offset;
  wire        lane_clock_enable, chan_clock_enable, clk_lane, clk_chan;

  lec_clock_gate u_gate_lane (.clk(clk_root), .enable(lane_clock_enable), .test_enable(1'"'"'b0),
                              .gated_clk(clk_lane));
  lec_clock_gate u_gate_chan (.clk(clk_root), .enable(chan_clock_enable), .test_enable(1'"'"'b0),
                              .gated_clk(clk_chan));

  lec_sequencer u_seq (
    .clk(clk_root), .rst_n(rst_n), .scan_en(1'"'"'b0),
    .arrival_next(arrival_next), .arrival_valid(arrival_valid), .arrival_slot(arrival_slot),
    .arrival_rin(arrival_rin), .arrival_sin(arrival_sin),
    .out_load_next(out_load_next), .out_load(out_load), .out_slot(out_slot), .out_sout(out_sout),
    .out_rout(out_rout),
    .chan_enable(chan_enable), .chan_alaw(chan_alaw), .chan_freeze(chan_freeze), .chan_nlp_en(chan_nlp_en),
    .mu(mu), .overrun_next(overrun_next), .overrun(overrun), .chan_initialized(chan_initialized),
    .status_valid(status_valid), .status_channel(status_channel), .status_double_talk(status_double_talk),
    .status_nlp_active(status_nlp_active), .pass_done_next(pass_done_next), .pass_done(pass_done),
    .pass_cycles(pass_cycles),
    .pass_start(pass_start), .pass_init(pass_init), .pass_channel(pass_channel), .pass_alaw(pass_alaw),
    .pass_freeze(pass_freeze), .pass_nlp_en(pass_nlp_en), .pass_mu(pass_mu), .params_valid(params_valid),
    .lane_head(lane_head), .lanes_done(lanes_done), .unit_pass_done(unit_pass_done),
    .unit_double_talk(unit_double_talk), .unit_nlp_active(unit_nlp_active), .cu_busy(cu_busy),
    .access_valid(access_valid), .access_store(access_store), .access_channel(access_channel),
    .access_rin(access_rin), .access_sin(access_sin), .access_ready(access_ready), .access_done(access_done),
    .access_sout(access_sout), .access_rout(access_rout),
    .lane_init(lane_init), .coef_enable(coef_enable), .coef_write(coef_write), .coef_addr(coef_addr),
    .hist_enable(hist_enable), .hist_write(hist_write), .hist_addr(hist_addr), .hist_offset(hist_offset),
    .hist_shift(hist_shift), .hist_first(hist_first), .tap_valid(tap_valid), .tap_phase(tap_phase),
    .tap_first(tap_first), .tap_last(tap_last),
    .lane_clock_enable(lane_clock_enable), .chan_clock_enable(chan_clock_enable)
  );

  lec_channel_unit u_chan (
    .clk(clk_chan), .rst_n(rst_n),
    .state_enable(state_enable), .state_write(state_write), .state_addr(state_addr), .state_wdata(state_wdata),
    .state_wmask(state_wmask), .state_rdata(state_rdata),
    .pass_start(pass_start), .pass_init(pass_init), .pass_channel(pass_channel), .pass_alaw(pass_alaw),
    .pass_freeze(pass_freeze), .pass_nlp_en(pass_nlp_en), .pass_mu(pass_mu), .params_valid(params_valid),
    .lane_step(lane_step), .lane_shift(lane_shift), .lane_floor(lane_floor), .lane_gain_shift(lane_gain_shift),
    .lane_x_new(lane_x_new), .lane_head(lane_head), .lanes_done(lanes_done),
    .lane_acc_y(lane_acc_y), .lane_acc_d(lane_acc_d), .lane_wmax(lane_wmax), .lane_xmax(lane_xmax),
    .pass_done(unit_pass_done), .status_double_talk(unit_double_talk), .status_nlp_active(unit_nlp_active),
    .access_valid(access_valid), .access_store(access_store), .access_channel(access_channel),
    .access_rin(access_rin), .access_sin(access_sin), .access_ready(access_ready), .access_done(access_done),
    .access_sout(access_sout), .access_rout(access_rout), .cu_busy(cu_busy)
  );

  always @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      lane_hist_enable <= 1'"'"'b0;
      lane_hist_addr <= 11'"'"'d0;
    end else begin
      lane_hist_enable <= hist_enable;
      lane_hist_addr <= hist_addr;
    end
  end

  always @(posedge clk_lane) begin
    lane_hist_offset <= hist_offset;
  end
endmodule'
pass_exposed="u_seq.pass_state u_seq.unit_done_seen u_seq.run_count u_seq.lane_clock_enable u_seq.pass_channel
  u_seq.pass_start u_seq.lanes_done u_seq.hist_enable u_seq.hist_addr u_seq.hist_offset u_chan.phase_q
  u_chan.count_q u_chan.params_valid_q u_chan.pass_done_q u_chan.head_q u_chan.lanes_seen_q u_chan.port_enable_q
  u_chan.port_write_q u_chan.port_addr_q u_chan.port_access_q u_chan.read_valid_q u_chan.read_word_q
  u_chan.access_stage_q u_gate_lane.u_cell.enable_latched"

# The invariants tie the sequencer's pass states to the channel unit's phases, so that params_valid is high only
# from the parameter wait to the finish, and hold the history address and offset at the head through the finish;
# only hist_enable then differs, and only in the finish, while the lane gate is closed.
pass_invariant='  localparam IDLE = 3'"'"'d0, OPEN = 3'"'"'d1, START = 3'"'"'d2, PARAM = 3'"'"'d3, RUN = 3'"'"'d4, FINISH = 3'"'"'d5;
  localparam ZERO = 3'"'"'d6, ZERO_WAIT = 3'"'"'d7;
  localparam UNIT_IDLE = 3'"'"'d0, UNIT_INIT = 3'"'"'d1, UNIT_START = 3'"'"'d2, UNIT_RUN = 3'"'"'d3, UNIT_FINISH = 3'"'"'d4;
  localparam HEAD = 3'"'"'d4;
  wire [2:0] state = gold_u_seq_pass_state;
  wire [8:0] run_count = gold_u_seq_run_count;
  wire       done_seen = gold_u_seq_unit_done_seen;
  wire [2:0] phase = gold_u_chan_phase_q;
  wire [5:0] count = gold_u_chan_count_q;
  wire       params = gold_u_chan_params_valid_q;
  wire [7:0] head = gold_u_chan_head_q;
  wire [10:0] head_address = {gold_u_seq_pass_channel, head[7:2]};

  wire counts_ok = phase <= UNIT_FINISH && (phase != UNIT_INIT || count <= 6'"'"'d8)
                   && (phase != UNIT_START || count <= 6'"'"'d29) && (phase != UNIT_FINISH || count <= 6'"'"'d40)
                   && (state != RUN || (run_count >= 9'"'"'d1 && run_count <= 9'"'"'d268));
  wire params_ok = !params || ((state == PARAM || state == RUN || state == FINISH)
                   && ((phase == UNIT_START && count >= 6'"'"'d6) || phase == UNIT_RUN || phase == UNIT_FINISH));
  wire busy_ok = !(phase == UNIT_START || phase == UNIT_RUN || phase == UNIT_FINISH)
                 || ((state == PARAM || state == RUN || state == FINISH) && !done_seen);
  wire done_ok = (!done_seen || phase == UNIT_IDLE) && (!gold_u_chan_pass_done_q || (phase == UNIT_IDLE && !params));
  wire start_ok = !gold_u_seq_pass_start || (state == START && phase == UNIT_IDLE);
  wire init_ok = phase != UNIT_INIT || state == ZERO;
  wire state_ok = ((state != IDLE && state != OPEN && state != START) || phase == UNIT_IDLE)
                  && ((state != ZERO && state != ZERO_WAIT) || phase == UNIT_IDLE || phase == UNIT_INIT)
                  && (state != PARAM || (phase == UNIT_START && count <= 6'"'"'d6))
                  && (state != RUN || phase == UNIT_RUN || (phase == UNIT_START && count >= 6'"'"'d7
                      && run_count == {3'"'"'d0, count} - 9'"'"'d6 && !gold_u_chan_lanes_seen_q))
                  && (state != FINISH || done_seen || phase == UNIT_FINISH
                      || (phase == UNIT_IDLE && gold_u_chan_pass_done_q))
                  && (!gold_u_seq_lanes_done || (state == RUN && run_count == 9'"'"'d268));
  wire lane_ok = !((state == IDLE || state == FINISH) && gold_u_seq_lane_clock_enable);
  wire head_ok = !(state == RUN || state == FINISH)
                 || (!(gold_u_chan_read_valid_q && gold_u_chan_read_word_q == HEAD && !gold_u_chan_access_stage_q)
                     && !(gold_u_chan_port_enable_q && !gold_u_chan_port_write_q
                          && gold_u_chan_port_addr_q[2:0] == HEAD && !gold_u_chan_port_access_q));
  wire hist_ok = (state != FINISH || (gold_u_seq_hist_addr == head_address && gold_u_seq_hist_offset == head[1:0]))
                 && (state != RUN || gold_u_seq_hist_offset == head[1:0])
                 && (state != RUN || run_count < 9'"'"'d252 || gold_u_seq_hist_addr == head_address);
  wire copies_ok = gold_u_seq_hist_addr == gate_u_seq_hist_addr && gold_u_seq_hist_offset == gate_u_seq_hist_offset
                   && (gold_u_seq_hist_enable == gate_u_seq_hist_enable || state == FINISH)
                   && (!gold_u_gate_lane_u_cell_enable_latched || gold_u_seq_hist_enable == gate_u_seq_hist_enable);
  assign bad = trigger || !counts_ok || !params_ok || !busy_ok || !done_ok || !start_ok || !init_ok || !state_ok
               || !lane_ok || !head_ok || !hist_ok || !copies_ok;'
if [ "$release" != 1.0 ]; then
  edit_harness harness_pass \
    'chan_freeze, chan_nlp_en,' 'chan_freeze, chan_nlp_en, chan_bypass,' \
    '.chan_nlp_en(chan_nlp_en),' '.chan_nlp_en(chan_nlp_en), .chan_bypass(chan_bypass),' \
    'pass_freeze, pass_nlp_en, params_valid;' 'pass_freeze, pass_nlp_en, pass_bypass, params_valid;' \
    '.pass_nlp_en(pass_nlp_en), .pass_mu' '.pass_nlp_en(pass_nlp_en), .pass_bypass(pass_bypass), .pass_mu'
fi

# Shorten the lane run and the history address for 512 taps
# The lane run ends at run count 140 instead of 268, the last history read (run index 123) leaves the address at
# the head word from count 124 on, and a channel's history takes 32 words, so the address loses its top bit.
if [ "$release" = 64 ]; then
  edit_harness harness_pass \
    'output [10:0]  coef_addr,' 'output [9:0]   coef_addr,' \
    'output reg [10:0] lane_hist_addr,' 'output reg [9:0]  lane_hist_addr,' \
    'wire [10:0] hist_addr;' 'wire [9:0]  hist_addr;' \
    "lane_hist_addr <= 11'd0;" "lane_hist_addr <= 10'd0;"
  edit_harness pass_invariant \
    'wire [10:0] head_address = {gold_u_seq_pass_channel, head[7:2]};' \
    'wire [9:0]  head_address = {gold_u_seq_pass_channel, head[6:2]};' \
    "9'd268" "9'd140" \
    "9'd252" "9'd124"
fi
pass_sources="lec_clock_gate.sv lec_g711.sv lec_channel_unit.sv lec_sequencer.sv"

echo "mutant_equiv: 97, lec_sequencer.sv:$line97 of $label, 'pass_state == PASS_PARAM' stuck at 1 in run_now"
make_copies "$out/m97" lec_sequencer.sv 1 \
  "${line97}s/(pass_state == PASS_PARAM) && params_valid/1'b1 \&\& params_valid/" $pass_sources
build_miter "$out/m97" "--top lec_sequencer --top lec_channel_unit --top lec_clock_gate" "$pass_sources" \
  "$harness_pass" clk2fflogic "$pass_exposed" "$pass_invariant"
check "$out/m97" proved

echo "mutant_equiv: self-test, 'pass_state == PASS_RUN' stuck at 1 on the same line"
make_copies "$out/m97_stuck" lec_sequencer.sv 1 \
  "${line97}s/run_now   = (pass_state == PASS_RUN)/run_now   = 1'b1/" $pass_sources
build_miter "$out/m97_stuck" "--top lec_sequencer --top lec_channel_unit --top lec_clock_gate" "$pass_sources" \
  "$harness_pass" clk2fflogic "$pass_exposed" "$pass_invariant"
check "$out/m97_stuck" counterexample

# Mutant 103 of release 1.2: the double-talk status cleared in every cycle of an initializing pass
# The sign-off sticks 'count_q == INIT_LAST' at 1 only in the logic of status_double_talk_q, so the copy clears the
# bit ahead of that test, which leaves the clear inside it redundant. The unit alone is proved with its double-talk
# output compared only in pass_done cycles, the only cycles in which the sequencer takes it.
if [ "$release" = 1.2 ]; then
  harness_reported=$harness_channel
  edit_harness harness_reported \
    '  wire [63:0] state_wdata;' '  wire [63:0] state_wdata;
  wire unit_double_talk;' \
    '.status_double_talk(status_double_talk)' '.status_double_talk(unit_double_talk)' \
    '  assign state_written' '  assign status_double_talk = pass_done && unit_double_talk;
  assign state_written'

  # The status bits may differ only inside an initializing pass, and pass_done is high only in the idle phase
  status_exposed="u_chan.phase_q u_chan.pass_done_q u_chan.status_double_talk_q"
  status_invariant='  localparam IDLE = 3'"'"'d0, INIT = 3'"'"'d1;
  wire same_status = gold_u_chan_status_double_talk_q == gate_u_chan_status_double_talk_q;
  wire differ_in_init = same_status || gold_u_chan_phase_q == INIT;
  wire done_in_idle = !gold_u_chan_pass_done_q || gold_u_chan_phase_q == IDLE;
  assign bad = trigger || !differ_in_init || !done_in_idle;'
  init_clear="${line103}s/^          if (count_q == INIT_LAST) begin\$/          status_double_talk_q <= 1'b0;\n&/"
  unit_sources="lec_g711.sv lec_channel_unit.sv"

  echo "mutant_equiv: 103, lec_channel_unit.sv:$line103 of release $release, 'count_q == INIT_LAST' stuck at 1 for" \
    "status_double_talk_q, on the sequencer and the channel unit"
  make_copies "$out/m103_pass" lec_channel_unit.sv 1 "$init_clear" $pass_sources
  build_miter "$out/m103_pass" "--top lec_sequencer --top lec_channel_unit --top lec_clock_gate" "$pass_sources" \
    "$harness_pass" clk2fflogic "$status_exposed" "$status_invariant"
  check "$out/m103_pass" proved

  echo "mutant_equiv: 103 on the channel unit alone, double talk compared in pass_done cycles"
  make_copies "$out/m103_unit" lec_channel_unit.sv 1 "$init_clear" $unit_sources
  build_miter "$out/m103_unit" "--top lec_channel_unit" "$unit_sources" "$harness_reported" async2sync \
    "$status_exposed" "$status_invariant"
  check "$out/m103_unit" proved

  echo "mutant_equiv: self-test, 103 on the channel unit alone, double talk compared in every cycle"
  make_copies "$out/m103_every" lec_channel_unit.sv 1 "$init_clear" $unit_sources
  build_miter "$out/m103_every" "--top lec_channel_unit" "$unit_sources" "$harness_channel" async2sync \
    "$status_exposed" "$status_invariant"
  check "$out/m103_every" counterexample

  echo "mutant_equiv: self-test, the finish's status load at line $line_status stuck at 0, double talk compared in" \
    "pass_done cycles"
  make_copies "$out/m103_finish" lec_channel_unit.sv 1 \
    "${line_status}s/status_double_talk_q <= double_talk_q;/status_double_talk_q <= 1'b0;/" $unit_sources
  build_miter "$out/m103_finish" "--top lec_channel_unit" "$unit_sources" "$harness_reported" async2sync \
    "$status_exposed" "$status_invariant"
  check "$out/m103_finish" counterexample
fi

# Partition mutants 92, 96 and 104 of release 1.3, all in the channel unit, which release 1.4 keeps as its 92, 95
# and 103 and Kupa-LEC-64 draws as 92, 96 and 104
if [ "$release" = 1.3 ] || [ "$release" = 1.4 ] || [ "$release" = 1.5 ] || [ "$release" = 64 ]; then
  unit_sources="lec_g711.sv lec_channel_unit.sv"

  # Mutant 96: nlp_en_q loaded in every idle cycle
  # The copy loads it ahead of the pass_start test, which leaves the load inside that test redundant. NLP_EN is read
  # only from the start phase on, after the load that pass_start makes.
  nlp_every_idle="${line_start}s/^          if (pass_start) begin\$/          nlp_en_q <= pass_nlp_en;\n&/"

  echo "mutant_equiv: $nlp_mutant, lec_channel_unit.sv:$line_start of $label, pass_start stuck at 1 for" \
    "nlp_en_q"
  make_copies "$out/m96" lec_channel_unit.sv 1 "$nlp_every_idle" $unit_sources
  build_miter "$out/m96" "--top lec_channel_unit" "$unit_sources" "$harness_channel" async2sync "" \
    '  assign bad = trigger;'
  check "$out/m96" proved

  echo "mutant_equiv: self-test, pass_start stuck at 0 for nlp_en_q"
  make_copies "$out/m96_stuck" lec_channel_unit.sv 1 \
    "${line_nlp}s/nlp_en_q <= pass_nlp_en;/nlp_en_q <= 1'b0;/" $unit_sources
  build_miter "$out/m96_stuck" "--top lec_channel_unit" "$unit_sources" "$harness_channel" async2sync "" \
    '  assign bad = trigger;'
  check "$out/m96_stuck" counterexample

  # Mutant 92: lanes_seen_q kept at pass_start
  # With the pass invariants the sequencer raises lanes_done only at the end of a lane run, so the channel unit never
  # sets lanes_seen_q and the clear that the mutant drops never acts. The proof shows this on the unchanged modules,
  # with both copies of the miter alike. A copy that sets the flag at pass_start is refuted on the channel unit
  # alone, because the pair of modules needs more cycles than the time limit allows to reach a normal pass.
  seen_invariant="${pass_invariant/'assign bad = trigger ||'/'assign bad = trigger || gold_u_chan_lanes_seen_q ||'}"

  echo "mutant_equiv: 92, lec_channel_unit.sv:$line_start of $label, pass_start never taken for" \
    "lanes_seen_q: the flag is never set, on the sequencer and the channel unit"
  make_copies "$out/m92" lec_channel_unit.sv 0 "" $pass_sources
  build_miter "$out/m92" "--top lec_sequencer --top lec_channel_unit --top lec_clock_gate" "$pass_sources" \
    "$harness_pass" clk2fflogic "$pass_exposed" "$seen_invariant"
  check "$out/m92" proved

  echo "mutant_equiv: self-test, lanes_seen_q set at pass_start, on the channel unit alone"
  make_copies "$out/m92_stuck" lec_channel_unit.sv 1 \
    "${line_seen}s/lanes_seen_q <= 1'b0;/lanes_seen_q <= 1'b1;/" $unit_sources
  build_miter "$out/m92_stuck" "--top lec_channel_unit" "$unit_sources" "$harness_channel" async2sync "" \
    '  assign bad = trigger;'
  check "$out/m92_stuck" counterexample

  # Mutant 104: read_valid_q set after writes too
  # A state word is then captured in the cycle after its own write. The macro reads only when A_WEN is low, so its
  # output still holds the last word read, and the harness models that output register. Each register so loaded is
  # reloaded by the next start phase before it is used again. The harness compares what the sequencer and the
  # lanes take: the step and shift while params_valid is high, the head until the finish's first write, and the
  # access's bytes at access_done of a read.
  harness_read=$harness_channel
  edit_harness harness_read \
    '  wire [63:0] state_wdata;' '  wire [63:0] state_wdata;
  wire [15:0] unit_step;
  wire [5:0]  unit_shift;
  wire [7:0]  unit_head, unit_sout, unit_rout;
  reg  [63:0] state_dout = 64'"'"'d0;
  reg         read_accepted = 1'"'"'b0, read_staged = 1'"'"'b0, read_done = 1'"'"'b0;
  reg         finish_written = 1'"'"'b0;
  always @(posedge clk) begin
    if (state_enable && !state_write)
      state_dout <= state_rdata;
  end
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accepted <= 1'"'"'b0;
      read_staged <= 1'"'"'b0;
      read_done <= 1'"'"'b0;
      finish_written <= 1'"'"'b0;
    end else begin
      read_accepted <= access_valid && access_ready && !access_store;
      read_staged <= read_accepted;
      read_done <= read_staged;
      finish_written <= params_valid && (finish_written || (state_enable && state_write && state_addr[2:0] != 3'"'"'d0));
    end
  end
  assign lane_step = params_valid ? unit_step : 16'"'"'d0;
  assign lane_shift = params_valid ? unit_shift : 6'"'"'d0;
  assign lane_head = (params_valid && !finish_written) ? unit_head : 8'"'"'d0;
  assign access_sout = read_done ? unit_sout : 8'"'"'d0;
  assign access_rout = read_done ? unit_rout : 8'"'"'d0;' \
    '.state_rdata(state_rdata)' '.state_rdata(state_dout)' \
    '.lane_step(lane_step), .lane_shift(lane_shift),' '.lane_step(unit_step), .lane_shift(unit_shift),' \
    '.lane_head(lane_head)' '.lane_head(unit_head)' \
    '.access_sout(access_sout), .access_rout(access_rout)' '.access_sout(unit_sout), .access_rout(unit_rout)'

  read_exposed="u_chan.phase_q u_chan.count_q u_chan.read_valid_q u_chan.read_word_q u_chan.access_stage_q
    u_chan.port_enable_q u_chan.port_write_q u_chan.port_addr_q u_chan.port_access_q u_chan.params_valid_q u_chan.rin_q
    u_chan.sin_q u_chan.step_q u_chan.shift_q u_chan.wmax_q u_chan.head_q u_chan.level_x_q u_chan.level_s_q
    u_chan.level_e_q u_chan.level_n_q u_chan.hangover_q u_chan.lfsr_q u_chan.access_sout_q u_chan.access_rout_q
    u_chan.x_q u_chan.s_q u_chan.floor_q u_chan.gain_shift_q u_chan.magnitude_q u_chan.multiplicand_q u_chan.product_q
    u_chan.comfort_noise_q u_chan.e_q u_chan.double_talk_q u_chan.output_sample_q u_chan.sout_q state_dout
    read_accepted read_staged read_done finish_written"

  # The invariants tie the state port to the phase count: reads of the seven words in the start phase, each pass
  # write at its own finish count. A word's registers may then differ only between its finish write and its next
  # start read, and the extra read_valid_q follows a write. Every register computed from them agrees.
  read_invariant='  localparam IDLE = 3'"'"'d0, INIT = 3'"'"'d1, START = 3'"'"'d2, RUN = 3'"'"'d3, FINISH = 3'"'"'d4;
  wire [2:0] phase = gold_u_chan_phase_q;
  wire [5:0] count = gold_u_chan_count_q;
  wire counts_in_range = phase <= FINISH && (phase != INIT || count <= 6'"'"'d8)
                         && (phase != START || count <= 6'"'"'d29) && (phase != FINISH || count <= 6'"'"'d40);

  wire [2:0] port_word = gold_u_chan_port_addr_q[2:0];
  wire [2:0] read_word = gold_u_chan_read_word_q;
  wire [6:0] port_finish = (port_word == 3'"'"'d1) ? 7'"'"'d10 : (port_word == 3'"'"'d3) ? 7'"'"'d11 : (port_word == 3'"'"'d4) ? 7'"'"'d12
                           : (port_word == 3'"'"'d5) ? 7'"'"'d13 : (port_word == 3'"'"'d6) ? 7'"'"'d14 : (port_word == 3'"'"'d7) ? 7'"'"'d15
                           : (port_word == 3'"'"'d2) ? 7'"'"'d39 : 7'"'"'d100;
  wire [6:0] read_finish = (read_word == 3'"'"'d1) ? 7'"'"'d10 : (read_word == 3'"'"'d3) ? 7'"'"'d11 : (read_word == 3'"'"'d4) ? 7'"'"'d12
                           : (read_word == 3'"'"'d5) ? 7'"'"'d13 : (read_word == 3'"'"'d6) ? 7'"'"'d14 : (read_word == 3'"'"'d7) ? 7'"'"'d15
                           : (read_word == 3'"'"'d2) ? 7'"'"'d39 : 7'"'"'d100;

  // A word'"'"'s registers may differ outside the span from their start read to their finish write
  wire outside = phase == IDLE || phase == INIT;
  wire differ_received = outside || (phase == START && count < 6'"'"'d3);
  wire differ_step = outside || (phase == START && count < 6'"'"'d4);
  wire differ_wmax = outside || (phase == START && count < 6'"'"'d5) || (phase == FINISH && count >= 6'"'"'d14);
  wire differ_head = outside || (phase == START && count < 6'"'"'d6) || (phase == FINISH && count >= 6'"'"'d15);
  wire differ_levels = outside || (phase == START && count < 6'"'"'d7) || (phase == FINISH && count >= 6'"'"'d16);
  wire differ_hangover = outside || (phase == START && count < 6'"'"'d8) || (phase == FINISH && count >= 6'"'"'d17);
  wire differ_noise = outside || (phase == START && count < 6'"'"'d9) || (phase == FINISH && count >= 6'"'"'d18);

  wire same_port = gold_u_chan_port_enable_q == gate_u_chan_port_enable_q
                   && gold_u_chan_port_write_q == gate_u_chan_port_write_q
                   && gold_u_chan_port_addr_q == gate_u_chan_port_addr_q
                   && gold_u_chan_port_access_q == gate_u_chan_port_access_q
                   && gold_u_chan_read_word_q == gate_u_chan_read_word_q
                   && gold_u_chan_access_stage_q == gate_u_chan_access_stage_q
                   && gold_state_dout == gate_state_dout;
  wire extra = gate_u_chan_read_valid_q && !gold_u_chan_read_valid_q && !gold_u_chan_access_stage_q;
  wire read_ok = (!gold_u_chan_read_valid_q || gate_u_chan_read_valid_q)
                 && (!extra || phase == IDLE || phase == INIT
                     || (phase == FINISH && {1'"'"'b0, count} == read_finish + 7'"'"'d2));

  // Ports by phase: reads in the start phase, pass writes in the finish at their counts
  wire pass_port = gold_u_chan_port_enable_q && !gold_u_chan_port_access_q;
  wire port_ok = (phase != START || !pass_port || (!gold_u_chan_port_write_q && count >= 6'"'"'d1 && count <= 6'"'"'d7
                                                   && port_word == ((count == 6'"'"'d1) ? 3'"'"'d0 : count[2:0])))
                 && (phase != START || count < 6'"'"'d1 || count > 6'"'"'d7 || pass_port)
                 && (phase != START || count < 6'"'"'d2 || count > 6'"'"'d8
                     || (gold_u_chan_read_valid_q && !gold_u_chan_access_stage_q
                         && read_word == ((count == 6'"'"'d2) ? 3'"'"'d0 : count[2:0] - 3'"'"'d1)))
                 && (phase != RUN || !pass_port)
                 && (phase != FINISH || !pass_port || (gold_u_chan_port_write_q
                                                       && {1'"'"'b0, count} == port_finish + 7'"'"'d1))
                 && (!gold_u_chan_port_access_q || gold_u_chan_port_enable_q);

  // Parameters valid from the start'"'"'s sixth cycle to the finish, and the finish'"'"'s first write seen
  wire params_ok = gold_u_chan_params_valid_q == ((phase == START && count >= 6'"'"'d6) || phase == RUN
                                                  || phase == FINISH)
                   && (!gold_finish_written || (phase == FINISH && count >= 6'"'"'d12) || phase == IDLE)
                   && (!(phase == FINISH && count >= 6'"'"'d12) || gold_finish_written);

  // Access bytes agree at the end of every read
  wire access_ok = (!gold_read_accepted || (gold_u_chan_port_access_q && !gold_u_chan_port_write_q))
                   && (!gold_read_staged || (gold_u_chan_access_stage_q && gold_u_chan_read_valid_q))
                   && (!gold_read_done || (gold_u_chan_access_sout_q == gate_u_chan_access_sout_q
                                           && gold_u_chan_access_rout_q == gate_u_chan_access_rout_q));

  wire words_ok = (differ_received || (gold_u_chan_rin_q == gate_u_chan_rin_q
                                                      && gold_u_chan_sin_q == gate_u_chan_sin_q))
                  && (differ_step || (gold_u_chan_step_q == gate_u_chan_step_q
                                                         && gold_u_chan_shift_q == gate_u_chan_shift_q))
                  && (differ_wmax || gold_u_chan_wmax_q == gate_u_chan_wmax_q)
                  && (differ_head || gold_u_chan_head_q == gate_u_chan_head_q)
                  && (differ_levels || (gold_u_chan_level_x_q == gate_u_chan_level_x_q
                                                         && gold_u_chan_level_s_q == gate_u_chan_level_s_q
                                                         && gold_u_chan_level_e_q == gate_u_chan_level_e_q
                                                         && gold_u_chan_level_n_q == gate_u_chan_level_n_q))
                  && (differ_hangover || gold_u_chan_hangover_q == gate_u_chan_hangover_q)
                  && (differ_noise || gold_u_chan_lfsr_q == gate_u_chan_lfsr_q);

  wire derived_ok = gold_u_chan_x_q == gate_u_chan_x_q && gold_u_chan_s_q == gate_u_chan_s_q
                    && gold_u_chan_floor_q == gate_u_chan_floor_q
                    && gold_u_chan_gain_shift_q == gate_u_chan_gain_shift_q
                    && gold_u_chan_magnitude_q == gate_u_chan_magnitude_q
                    && gold_u_chan_multiplicand_q == gate_u_chan_multiplicand_q
                    && gold_u_chan_product_q == gate_u_chan_product_q
                    && gold_u_chan_comfort_noise_q == gate_u_chan_comfort_noise_q
                    && gold_u_chan_e_q == gate_u_chan_e_q && gold_u_chan_double_talk_q == gate_u_chan_double_talk_q
                    && gold_u_chan_output_sample_q == gate_u_chan_output_sample_q
                    && gold_u_chan_sout_q == gate_u_chan_sout_q;

  assign bad = trigger || !counts_in_range || !same_port || !read_ok || !port_ok || !params_ok || !access_ok
               || !words_ok || !derived_ok;'

  echo "mutant_equiv: $read_mutant, lec_channel_unit.sv:$line_read of $label, '~port_write_q' stuck at 1 for" \
    "read_valid_q"
  make_copies "$out/m104" lec_channel_unit.sv 1 \
    "${line_read}s/read_valid_q <= port_enable_q & ~port_write_q;/read_valid_q <= port_enable_q;/" $unit_sources
  build_miter "$out/m104" "--top lec_channel_unit" "$unit_sources" "$harness_read" async2sync "$read_exposed" \
    "$read_invariant"
  check "$out/m104" proved

  echo "mutant_equiv: self-test, '~port_write_q' stuck at 0 on the same line"
  make_copies "$out/m104_stuck" lec_channel_unit.sv 1 \
    "${line_read}s/read_valid_q <= port_enable_q & ~port_write_q;/read_valid_q <= 1'b0;/" $unit_sources
  build_miter "$out/m104_stuck" "--top lec_channel_unit" "$unit_sources" "$harness_read" async2sync "$read_exposed" \
    "$read_invariant"
  check "$out/m104_stuck" counterexample
fi

# Partition mutant 94 of Kupa-LEC-64: hist_shift_now's run-index bound stuck at 1
# The mutant adds history shifts at run index 131, 135 and 139. The first moves the window on the edge that takes the
# last tap's samples (index 131) into stage 1, and the shifts at index 2 and 3 of the next pass refill the window
# before its first tap. The harness runs the sequencer and one lane behind the lane gate, with the channel unit's
# outputs, the macro read data and the lane's sample input free, and compares the lane's macro pins, xmax and the
# sample that it hands on. The four lanes take the same commands.
# The multiplier stages are left out, because a SAT solver cannot match two copies of a multiplier. Every later
# stage loads only from the stage before it and is read only under its own valid flag, so the invariants compare
# both samples of stage 1 whenever it is valid, and the harness keeps xu, whose only readers are the multipliers.
if [ "$release" = 64 ]; then
  harness_lane='module proof_top (
  input          clk, rst_n,
  input          arrival_next, arrival_valid,
  input  [4:0]   arrival_slot,
  input  [7:0]   arrival_rin, arrival_sin,
  input  [31:0]  chan_enable, chan_alaw, chan_freeze, chan_nlp_en, chan_bypass,
  input  [15:0]  mu,
  input          params_valid,
  input  [7:0]   lane_head,
  input          unit_pass_done, unit_double_talk, unit_nlp_active, cu_busy,
  input          access_ready, access_done,
  input  [7:0]   access_sout, access_rout,
  input  [15:0]  lane_step,
  input  [5:0]   lane_shift,
  input  [7:0]   lane_floor,
  input  [2:0]   lane_gain_shift,
  input  [15:0]  sample_in,
  input  [63:0]  coef_rdata, hist_rdata,
  output         out_load_next, out_load,
  output [4:0]   out_slot,
  output [7:0]   out_sout, out_rout,
  output         overrun_next, overrun,
  output [31:0]  chan_initialized,
  output         status_valid,
  output [4:0]   status_channel,
  output         status_double_talk, status_nlp_active, pass_done_next, pass_done,
  output [8:0]   pass_cycles,
  output         pass_start, pass_init,
  output [4:0]   pass_channel,
  output         pass_alaw, pass_freeze, pass_nlp_en, pass_bypass,
  output [15:0]  pass_mu,
  output         lanes_done,
  output         access_valid, access_store,
  output [4:0]   access_channel,
  output [7:0]   access_rin, access_sin,
  output         chan_clock_enable,
  output [15:0]  sample_out,
  output         coef_enable, coef_write,
  output [9:0]   coef_addr,
  output [63:0]  coef_wmask,
  output         hist_enable, hist_write,
  output [9:0]   hist_addr,
  output [63:0]  hist_wdata, hist_wmask,
  output [14:0]  xmax
);
  reg started = 1'"'"'b0;
  always @($global_clock) started <= 1'"'"'b1;
  wire clk_root = clk & started;

  wire        lane_init, command_coef_enable, command_coef_write;
  wire        command_hist_enable, command_hist_write, hist_shift, hist_first;
  wire        tap_valid, tap_first, tap_last;
  wire [1:0]  hist_offset, tap_phase;
  wire [9:0]  command_coef_addr, command_hist_addr;
  wire        lane_clock_enable, clk_lane;
  wire [63:0] coef_wdata;
  wire [39:0] acc_y;
  wire [30:0] acc_d;
  wire [14:0] wmax;

  lec_clock_gate u_gate_lane (.clk(clk_root), .enable(lane_clock_enable), .test_enable(1'"'"'b0),
                              .gated_clk(clk_lane));

  lec_sequencer u_seq (
    .clk(clk_root), .rst_n(rst_n), .scan_en(1'"'"'b0),
    .arrival_next(arrival_next), .arrival_valid(arrival_valid), .arrival_slot(arrival_slot),
    .arrival_rin(arrival_rin), .arrival_sin(arrival_sin),
    .out_load_next(out_load_next), .out_load(out_load), .out_slot(out_slot), .out_sout(out_sout),
    .out_rout(out_rout),
    .chan_enable(chan_enable), .chan_alaw(chan_alaw), .chan_freeze(chan_freeze), .chan_nlp_en(chan_nlp_en),
    .chan_bypass(chan_bypass),
    .mu(mu), .overrun_next(overrun_next), .overrun(overrun), .chan_initialized(chan_initialized),
    .status_valid(status_valid), .status_channel(status_channel), .status_double_talk(status_double_talk),
    .status_nlp_active(status_nlp_active), .pass_done_next(pass_done_next), .pass_done(pass_done),
    .pass_cycles(pass_cycles),
    .pass_start(pass_start), .pass_init(pass_init), .pass_channel(pass_channel), .pass_alaw(pass_alaw),
    .pass_freeze(pass_freeze), .pass_nlp_en(pass_nlp_en), .pass_bypass(pass_bypass), .pass_mu(pass_mu),
    .params_valid(params_valid),
    .lane_head(lane_head), .lanes_done(lanes_done), .unit_pass_done(unit_pass_done),
    .unit_double_talk(unit_double_talk), .unit_nlp_active(unit_nlp_active), .cu_busy(cu_busy),
    .access_valid(access_valid), .access_store(access_store), .access_channel(access_channel),
    .access_rin(access_rin), .access_sin(access_sin), .access_ready(access_ready), .access_done(access_done),
    .access_sout(access_sout), .access_rout(access_rout),
    .lane_init(lane_init), .coef_enable(command_coef_enable), .coef_write(command_coef_write),
    .coef_addr(command_coef_addr),
    .hist_enable(command_hist_enable), .hist_write(command_hist_write), .hist_addr(command_hist_addr),
    .hist_offset(hist_offset), .hist_shift(hist_shift), .hist_first(hist_first), .tap_valid(tap_valid),
    .tap_phase(tap_phase), .tap_first(tap_first), .tap_last(tap_last),
    .lane_clock_enable(lane_clock_enable), .chan_clock_enable(chan_clock_enable)
  );

  lec_lane u_lane (
    .clk(clk_lane), .rst_n(rst_n),
    .step(lane_step), .shift(lane_shift), .gain_floor(lane_floor), .gain_shift(lane_gain_shift),
    .sample_in(sample_in), .sample_out(sample_out),
    .cmd_init(lane_init), .cmd_coef_enable(command_coef_enable), .cmd_coef_write(command_coef_write),
    .cmd_coef_addr(command_coef_addr), .cmd_hist_enable(command_hist_enable), .cmd_hist_write(command_hist_write),
    .cmd_hist_addr(command_hist_addr), .cmd_hist_offset(hist_offset), .cmd_hist_shift(hist_shift),
    .cmd_hist_first(hist_first), .cmd_tap_valid(tap_valid), .cmd_tap_phase(tap_phase), .cmd_tap_first(tap_first),
    .cmd_tap_last(tap_last),
    .coef_enable(coef_enable), .coef_write(coef_write), .coef_addr(coef_addr), .coef_wdata(coef_wdata),
    .coef_wmask(coef_wmask), .coef_rdata(coef_rdata),
    .hist_enable(hist_enable), .hist_write(hist_write), .hist_addr(hist_addr), .hist_wdata(hist_wdata),
    .hist_wmask(hist_wmask), .hist_rdata(hist_rdata),
    .acc_y(acc_y), .acc_d(acc_d), .wmax(wmax), .xmax(xmax)
  );
endmodule'
  lane_exposed="u_seq.pass_state u_seq.run_count u_seq.lane_clock_enable u_seq.hist_shift u_seq.tap_valid
    u_gate_lane.u_cell.enable_latched u_lane.hist_shift_q u_lane.tap_valid_q u_lane.window_high_q
    u_lane.window_low_q u_lane.s1_valid_q u_lane.s2_valid_q u_lane.s3_valid_q u_lane.s4_valid_q u_lane.s5_valid_q
    u_lane.s1_xu_q u_lane.s1_xf_q u_lane.s2_xf_q u_lane.s3_xf_q u_lane.s4_xf_q u_lane.s5_xf_q"

  # The invariants place the sequencer's taps at run counts 5 to 132 and the lane's at 6 to 133, let the shift
  # commands differ only at the mutant's counts and, in the lane, while its gate is closed after the run, and hold
  # the window equal from its refill to the last tap. The operands of every valid stage then agree.
  lane_invariant='  localparam IDLE = 3'"'"'d0, OPEN = 3'"'"'d1, START = 3'"'"'d2, PARAM = 3'"'"'d3, RUN = 3'"'"'d4, FINISH = 3'"'"'d5;
  localparam ZERO = 3'"'"'d6, ZERO_WAIT = 3'"'"'d7;
  wire [2:0] state = gold_u_seq_pass_state;
  wire [8:0] count = gold_u_seq_run_count;
  wire running = state == RUN;

  wire counts_ok = !running || (count >= 9'"'"'d1 && count <= 9'"'"'d140);
  wire gate_ok = gold_u_seq_lane_clock_enable == !(state == IDLE || state == FINISH)
                 && (gold_u_gate_lane_u_cell_enable_latched
                     || !(state == START || state == PARAM || running || state == ZERO || state == ZERO_WAIT));
  wire taps_ok = (!gold_u_seq_tap_valid || (running && count >= 9'"'"'d5 && count <= 9'"'"'d132))
                 && (!gold_u_lane_tap_valid_q || (running && count >= 9'"'"'d6 && count <= 9'"'"'d133));

  wire shifts_ok = (gold_u_seq_hist_shift == gate_u_seq_hist_shift
                    || (running && (count == 9'"'"'d132 || count == 9'"'"'d136 || count == 9'"'"'d140)))
                   && (gold_u_lane_hist_shift_q == gate_u_lane_hist_shift_q
                       || (running && (count == 9'"'"'d133 || count == 9'"'"'d137))
                       || state == FINISH || state == IDLE || state == OPEN);
  wire window_ok = (gold_u_lane_window_high_q == gate_u_lane_window_high_q
                    || !(running && count >= 9'"'"'d5 && count <= 9'"'"'d133))
                   && (gold_u_lane_window_low_q == gate_u_lane_window_low_q
                       || !(running && count >= 9'"'"'d6 && count <= 9'"'"'d133));

  wire stages_ok = (!gold_u_lane_s1_valid_q || (gold_u_lane_s1_xu_q == gate_u_lane_s1_xu_q
                                                && gold_u_lane_s1_xf_q == gate_u_lane_s1_xf_q))
                   && (!gold_u_lane_s2_valid_q || gold_u_lane_s2_xf_q == gate_u_lane_s2_xf_q)
                   && (!gold_u_lane_s3_valid_q || gold_u_lane_s3_xf_q == gate_u_lane_s3_xf_q)
                   && (!gold_u_lane_s4_valid_q || gold_u_lane_s4_xf_q == gate_u_lane_s4_xf_q)
                   && (!gold_u_lane_s5_valid_q || gold_u_lane_s5_xf_q == gate_u_lane_s5_xf_q);

  assign bad = trigger || !counts_ok || !gate_ok || !taps_ok || !shifts_ok || !window_ok || !stages_ok;'
  lane_sources="lec_clock_gate.sv lec_sequencer.sv lec_lane.sv"
  lane_tops="--top lec_sequencer --top lec_lane --top lec_clock_gate"
  shift_bound="run_index <= 9'(LANE_TAPS - 1)));"

  echo "mutant_equiv: 94, lec_sequencer.sv:$line_shift of $label, 'run_index <= 9'(LANE_TAPS - 1)' stuck at 1 for" \
    "hist_shift_now, on the sequencer and a lane"
  make_copies "$out/m94" lec_sequencer.sv 1 "${line_shift}s/$shift_bound/1'b1));/" $lane_sources
  build_miter "$out/m94" "$lane_tops" "$lane_sources" "$harness_lane" clk2fflogic "$lane_exposed" "$lane_invariant" \
    u_lane.s1_xu_q
  check "$out/m94" proved

  echo "mutant_equiv: self-test, 'run_index[1:0] == 2'd3' stuck at 1 on the same line, a shift in every run cycle"
  make_copies "$out/m94_stuck" lec_sequencer.sv 1 "${line_shift}s/run_index\[1:0\] == 2'd3 \&\& /1'b1 \&\& /" \
    $lane_sources
  build_miter "$out/m94_stuck" "$lane_tops" "$lane_sources" "$harness_lane" clk2fflogic "$lane_exposed" \
    "$lane_invariant" u_lane.s1_xu_q
  check "$out/m94_stuck" counterexample
fi

# Partition mutant 12 of releases 1.4 and 1.5 and of Kupa-LEC-64: REVISION bit 4 stuck at 0
# REVISION 0x0104, 0x0105 or 0x0100 takes bit 4 from its tie-low cell, so the mutant changes nothing. The self-test
# sticks a bit that the value takes from its tie-high cell at 0 (bit 2 of releases 1.4 and 1.5, bit 8 of
# Kupa-LEC-64) and must be refuted. Kupa-LEC-64's value is the default of lec_core64's parameter.
if [ "$release" = 1.4 ] || [ "$release" = 1.5 ] || [ "$release" = 64 ]; then
  if [ "$release" = 64 ]; then
    revision=$(sed -n "s/^ *parameter logic \[15:0\] REVISION *= *16'h\([0-9A-Fa-f]*\)[,)]\{0,1\} *\$/\1/p" \
      "$rtl/lec_core64.sv")
    high_bit=8
  else
    revision=$(sed -n "s/^ *localparam logic \[15:0\] REVISION *= *16'h\([0-9A-Fa-f]*\);.*/\1/p" "$rtl/lec_regs.sv")
    high_bit=2
  fi
  if [ -z "$revision" ] || (( (16#$revision >> 4) & 1 )) || (( ((16#$revision >> high_bit) & 1) == 0 )); then
    echo "mutant_equiv: FAIL, REVISION '$revision' not found, or bit 4 set or bit $high_bit clear"
    exit 2
  fi
  cat >> "$out/cells.sv" <<'EOF'

module sg13g2_tiehi (output logic L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output logic L_LO);
  assign L_LO = 1'b0;
endmodule
EOF
  for bit in 4 $high_bit; do
    work=$out/m12_bit$bit
    stuck="s/^  assign value = (VALUE \& high) | (~VALUE \& low);\$/  assign value = ((VALUE \& high) | (~VALUE \& low)) \& ~(16'h1 << $bit);/"
    if [ "$bit" = 4 ]; then
      echo "mutant_equiv: 12, lec_revision.sv of $label, REVISION 0x$revision, bit 4 stuck at 0"
    else
      echo "mutant_equiv: self-test, bit $bit stuck at 0"
    fi
    make_copies "$work" lec_revision.sv 1 "$stuck" lec_revision.sv
    cat > "$work/sat.ys" <<EOF
read_slang -j 1 --top lec_revision -G VALUE=16'h$revision $out/cells.sv $work/gold/lec_revision.sv
proc
flatten
rename lec_revision gold
design -stash gold
read_slang -j 1 --top lec_revision -G VALUE=16'h$revision $out/cells.sv $work/gate/lec_revision.sv
proc
flatten
rename lec_revision gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-outputs miter
EOF
    if yosys -q -l "$work/sat.log" "$work/sat.ys" > /dev/null 2>&1; then
      verdict=proved
    elif grep -q "model found: FAIL" "$work/sat.log"; then
      verdict=counterexample
    else
      verdict=undecided
    fi
    echo "  m12_bit$bit: $verdict"
    if { [ "$bit" = 4 ] && [ "$verdict" != proved ]; } || { [ "$bit" != 4 ] && [ "$verdict" != counterexample ]; }; then
      failures=$((failures + 1))
    fi
  done
fi


# Report
runs=6
if [ "$release" = 1.2 ]; then
  runs=10
fi
if [ "$release" = 1.3 ]; then
  runs=12
fi
if [ "$release" = 1.4 ] || [ "$release" = 1.5 ]; then
  runs=14
fi
if [ "$release" = 64 ]; then
  runs=16
fi
if [ "$failures" -ne 0 ]; then
  echo "mutant_equiv: FAIL, $label, $failures of $runs runs not as expected"
  exit 1
fi
echo "mutant_equiv: PASS, $label, $((runs / 2)) proofs complete and $((runs / 2)) real changes refuted"
