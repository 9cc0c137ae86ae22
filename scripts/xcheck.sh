#!/bin/bash
# Usage: scripts/xcheck.sh OUT_DIR [RTL_FILE_COPY ...] [+PLUSARG ...]
# A file copy replaces the design file of the same name.
set -u -o pipefail

out=$1
shift
mkdir -p "$out"
log=$out/xcheck.log
: > "$log"

fail() {
  echo "FAIL xcheck: $*" | tee -a "$log"
  exit 1
}

# INPUTS
replacements=()
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) [ -f "$argument" ] || fail "no file $argument"; replacements+=("$argument") ;;
  esac
done

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json has no file list"
sources=()
for file in $files; do
  for copy in "${replacements[@]}"; do
    [ "$(basename "$copy")" = "$(basename "$file")" ] && file=$copy
  done
  [ -f "$file" ] || fail "no file $file"
  sources+=("$file")
done

cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
kit_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for file in "${kit_models[@]}" model/fakeregfile_128x64.sv; do
  [ -f "$file" ] || fail "no file $file"
done

# ICARUS ON THE SOURCE
# Icarus 13 rejects a select after a variable index into a packed array
# (lane_key[i][1:0] in tld_header_decode), so where the source does not
# compile the run goes on with the elaborated copy below.
if iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck_tb.sv "${sources[@]}" \
    model/fakeregfile_128x64.sv "${kit_models[@]}" > "$out/source_compile.log" 2>&1; then
  echo "NOTE simulating the RTL source" | tee -a "$log"
  design=source
else
  echo "NOTE Icarus does not compile the RTL source: $(grep -c ': error:' "$out/source_compile.log") errors, first:" \
    "$(grep -m1 ': error:' "$out/source_compile.log")" | tee -a "$log"
  design=elaborated
fi

# ELABORATED RTL
# Yosys reads the source with slang and writes it out flat, processes
# turned into word-level cells and nothing optimized. An if on an unknown
# condition then merges both branches where the source takes the else
# branch, and a case on an unknown value still falls to its default.
cat > "$out/cells.v" <<'EOF'
(* blackbox *) module INVx2_ASAP7_75t_R (input A, output Y); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R (input A1, A2, B1, B2, output Y); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, ENA, SE, output GCLK); endmodule
(* blackbox *) module fakeregfile_128x64 (output [63:0] rdata_out, input [63:0] wdata_in, input [6:0] raddr_in,
  input [6:0] waddr_in, input [63:0] wmask_in, input wen_in, input ren_in, input wclk, input rclk); endmodule
EOF
[ $design = source ] || TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "read_verilog -lib $out/cells.v;
  read_slang --top toyon_tld ${sources[*]}; hierarchy -check -top toyon_tld; proc;
  write_verilog -noattr $out/toyon_tld_elaborated.v" > /dev/null 2>&1 \
  || fail "Yosys did not elaborate the RTL (see $out/elaborate.log)"

# SIMULATION
[ $design = source ] || iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck_tb.sv "$out/toyon_tld_elaborated.v" \
  model/fakeregfile_128x64.sv "${kit_models[@]}" > "$out/compile.log" 2>&1 \
  || fail "Icarus did not compile the elaborated RTL (see $out/compile.log)"
timeout 600 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/simulation.log" 2>&1
status=$?
cat "$out/simulation.log" >> "$log"
grep -E '^(INPUT|RELEASE|READ|UNKNOWN|INFO|PASS|FAIL)' "$out/simulation.log"
[ $status -eq 0 ] || fail "vvp exit status $status"
echo "NOTE design simulated: $design RTL" | tee -a "$log"
[ "$(grep -c '^PASS xcheck:' "$out/simulation.log")" -eq 1 ] || exit 1
! grep -q '^FAIL' "$out/simulation.log" || exit 1
