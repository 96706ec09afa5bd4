#!/usr/bin/env bash
# Workload activity dump
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
out=${ACTIVITY_DIR:-${BUILD_DIR:-$root/build/minke}/activity}
plusargs=(+test=workload +adc_real)
jobs=4
while (( $# > 0 )); do
  case $1 in
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "activity_dump: FAIL unknown argument $1"; exit 2 ;;
  esac
done

# Stop with a failure on anything that cannot run
cannot_run() {
  echo "activity_dump: FAIL $*"
  exit 2
}

[[ -n ${PDK_ROOT:-} ]] || cannot_run "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for tool in verilator python3; do
  command -v $tool > /dev/null || cannot_run "no $tool"
done
mkdir -p "$out"
rm -f "$out/window.vcd" "$out/window.txt" "$out/figures.log" "$out/dump.log"

# Collect the design and bench sources from design.json
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
(( ${#sources[@]} > 0 )) || cannot_run "design.json lists no sources"
for file in "${sources[@]}"; do
  [[ -f $file ]] || cannot_run "missing source $file"
done
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
  || cannot_run "design.json has no bench top"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || cannot_run "design.json has no clock"

# Write the dump control and the models of the kit cells that the RTL names
# Verilator cannot read the kit's UDP cell models, so the cells and pads
# that the RTL names get plain models. The clock gate latches its enable
# while CLK is low, as the cell does.
cat > "$out/activity_top.sv" << EOF
module activity_top;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if (\$value\$plusargs("dump_from_ns=%f", from_ns) && \$value\$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      \$dumpfile("$out/window.vcd");
      \$dumpvars(0, $bench_top.dut);
      \$display("activity_dump: dump from %0.1f ns", \$realtime);
      #(to_ns - from_ns);
      \$dumpflush;
      \$display("activity_dump: dump to %0.1f ns", \$realtime);
      \$finish;
    end
  end
endmodule

module sg13g2_buf_2 (output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_nor2b_1 (output wire Y, input wire A, input wire B_N);
  assign Y = ~(A | ~B_N);
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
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

# Collect the SRAM models of the kit
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
for macro in $macros; do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
for model in "${models[@]}"; do
  [[ -f $model ]] || cannot_run "missing $model"
done

# Build the bench with tracing
# The compiler runs at -O0, because the traced evaluation function is one
# 20 MB file that takes it more than 25 minutes at -O1.
start=$SECONDS
echo "activity_dump: building $bench_top with tracing"
rm -rf "$out/obj"
if ! verilator --binary --timing --trace -j "$jobs" -DFUNCTIONAL --timescale 1ns/1ps \
    --trace-max-array 4096 --trace-max-width 4096 \
    --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Mdir "$out/obj" -o bench -I"$root/tb" -I"$root/rtl" \
    "$out/activity_top.sv" "${models[@]}" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  cannot_run "Verilator build failed, see $out/build.log"
fi
echo "activity_dump: built in $((SECONDS - start)) s"

# Run the workload once for its burst window
# The bench prints the worst burst as the figures peak_start_ns and
# peak_end_ns only at its end, so a second run of the same seed dumps it.
start=$SECONDS
echo "activity_dump: running ${plusargs[*]} for the burst window"
timeout 3600 "$out/obj/bench" "${plusargs[@]}" "+period_ns=$period_ns" > "$out/figures.log" 2>&1
status=$?
(( status != 124 )) || cannot_run "workload run timed out"
if ! grep -q "^BENCH PASS" "$out/figures.log" || grep -q "BENCH FAIL" "$out/figures.log"; then
  cannot_run "workload run did not pass, see $out/figures.log"
fi
from_ns=$(awk '$1 == "FIGURE" && $2 == "peak_start_ns" {print $3}' "$out/figures.log")
to_ns=$(awk '$1 == "FIGURE" && $2 == "peak_end_ns" {print $3}' "$out/figures.log")
[[ -n $from_ns && -n $to_ns ]] || cannot_run "no peak_start_ns or peak_end_ns in $out/figures.log"
echo "activity_dump: window $from_ns to $to_ns ns, ran in $((SECONDS - start)) s"

# Dump the window
start=$SECONDS
timeout 3600 "$out/obj/bench" "${plusargs[@]}" "+period_ns=$period_ns" \
  "+dump_from_ns=$from_ns" "+dump_to_ns=$to_ns" > "$out/dump.log" 2>&1
status=$?
(( status != 124 )) || cannot_run "dump run timed out"
grep -q "activity_dump: dump to" "$out/dump.log" || cannot_run "dump run ended before the window's end, see $out/dump.log"
[[ -s $out/window.vcd ]] || cannot_run "no dump written"
printf 'from_ns %s\nto_ns %s\nperiod_ns %s\nplusargs %s\n' "$from_ns" "$to_ns" "$period_ns" "${plusargs[*]}" \
  > "$out/window.txt"
echo "activity_dump: PASS, $(du -h "$out/window.vcd" | cut -f1) in $out/window.vcd, dumped in $((SECONDS - start)) s"
