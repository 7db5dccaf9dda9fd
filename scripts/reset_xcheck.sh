#!/usr/bin/env bash
# Four-state reset run of the RTL in Icarus; --fault runs it on a reset synchronizer that never asserts
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/sdc/xcheck
mkdir -p "$work"

swap=""
if [[ "${1:-}" == "--fault" ]]; then
  swap="tests/faults/reset_sync_held.sv"
fi

# Sources from design.json, or from the design file that DESIGN_JSON names (a patched copy)
design=${DESIGN_JSON:-design.json}
mapfile -t sources < <(python3 - "$swap" "$design" <<'PY'
import json, sys
swap = sys.argv[1]
for name in json.load(open(sys.argv[2]))["files"]:
    print(swap if swap and name.endswith("/reset_sync.sv") else name)
PY
)
mapfile -t models < <(python3 -c 'import json, sys; print("\n".join(m["model"] for m in json.load(open(sys.argv[1]))["macros"]))' "$design")

# Icarus parses too little of the RTL's SystemVerilog, so we elaborate it with the synthesis front end first.
# The macros and the clock gate cell stay black boxes here and are simulated from their models.
kit=$FLOW_HOME/platforms/asap7
rm -f "$work/binner_rtl.v"
yosys -q -l "$work/elaborate.log" -p "
  read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
  read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
  read_liberty -lib $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram7_64x256.lib
  read_slang -top binner ${sources[*]}
  hierarchy -top binner
  proc
  opt_clean
  write_verilog -noattr $work/binner_rtl.v
" > /dev/null

# Clock gate and tie cell models, renamed from the RVT view since the kit ships Verilog for RVT only
seq=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
simple=$kit/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
{
  echo '`timescale 1ns / 10ps'
  awk '/^primitive altos_latch \(/ {copy = 1} copy {print} /^endprimitive/ && copy {exit}' "$seq"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$seq" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
  awk '/^module TIE(HI|LO)x1_ASAP7_75t_R /,/^endmodule/' "$simple" | sed 's/x1_ASAP7_75t_R/x1_ASAP7_75t_L/'
} > "$work/icg.v"
grep -q "module ICGx1_ASAP7_75t_L" "$work/icg.v"
grep -q "module TIEHIx1_ASAP7_75t_L" "$work/icg.v"
grep -q "module TIELOx1_ASAP7_75t_L" "$work/icg.v"

rm -f "$work/xcheck.vvp"
iverilog -g2012 -s reset_xcheck_tb -o "$work/xcheck.vvp" scripts/reset_xcheck_tb.sv "$work/icg.v" "$work/binner_rtl.v" "${models[@]}"

timeout 300 vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q "^XCHECK PASS" "$work/xcheck.log"
