#!/usr/bin/env bash
# four-state reset check in Icarus on the RTL, or on a netlist given as the first argument; plusargs
# such as +skip_reset go to the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/sky130A/libs.ref

if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  design=("$1")
  run=$(basename "$1" .v)
  shift
else
  design=($(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}"))
  run=rtl
fi
for plusarg in "$@"; do
  run=${run}_${plusarg#+}
done

# every run in a folder of its own, so that runs in parallel keep their logs apart
out=build/four_state/$run
rm -rf "$out"
mkdir -p "$out"
for file in "${design[@]}"; do
  [ -f "$file" ] || { echo "FOUR-STATE FAIL: no file $file"; exit 1; }
done

# Icarus rejects the kit's SRAM models, which use the memory before declaring it: run-time copies
# declare it first
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^\( *parameter T_HOLD.*\)$/\1\nreg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
      "$kit/sky130_sram_macros/verilog/$macro.v" > "$out/$macro.v"
done

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_tb -o "$out/reset.vvp" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "${design[@]}" tests/four_state/reset_tb.sv 2>&1 | grep -v "warning\|^\s*$" || true
[ -f "$out/reset.vvp" ] || { echo "FOUR-STATE FAIL: build"; exit 1; }

vvp -n "$out/reset.vvp" "$@" | tee "$out/reset.log" | grep -v "Reading\|Writing" | tail -12
grep -q "^FOUR-STATE PASS" "$out/reset.log"
