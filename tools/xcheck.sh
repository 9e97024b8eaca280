#!/usr/bin/env bash
# Four-state simulation in Poppy: no control output may be unknown once the resets have acted.
# With --unreset-flop it runs on a copy of the RTL in which an unreset flop drives iss_valid,
# and passes only if the check catches it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=${1:-}
out=build/tb/xcheck${mode:+_bad}
mkdir -p "$out"
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

# The kit's clock gate, by function
cat > "$out/kit_cells.sv" <<'EOF'
// Written by tools/xcheck.sh: the kit's integrated clock gate, by function
`timescale 1ns/1ps
module ICGx4_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

if [ "$mode" = "--unreset-flop" ]; then
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "cuatrix_iq.sv" ]; then
      sed -E 's/^module cuatrix_iq\b/module cuatrix_iq_core/' "${rtl[$i]}" > "$out/cuatrix_iq_core.sv"
      rtl[$i]="$out/cuatrix_iq_core.sv"
    fi
  done
  cat > "$out/cuatrix_iq.sv" <<'EOF'
// Written by tools/xcheck.sh: the design with iss_valid taken through a flop that has no reset
module cuatrix_iq #(parameter int SLOTS = 12) (
  input logic clk, input logic rst_n,
  input logic [5:0] disp_valid, input logic [767:0] disp_uop, output logic disp_ready,
  output logic [5:0] iss_valid, output logic [767:0] iss_uop,
  input logic [5:0] wk_valid, input logic [47:0] wk_preg,
  input logic lm_valid, input logic lm_miss, input logic lm_thread, input logic [7:0] lm_preg, input logic [11:0] lm_pc,
  input logic fl_valid, input logic fl_thread,
  input logic pclk, input logic preset_n, input logic [11:0] apb_paddr, input logic apb_psel,
  input logic apb_penable, input logic apb_pwrite, input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata, output logic apb_pready, output logic apb_pslverr,
  input logic scan_en, input logic [15:0] scan_in, output logic [15:0] scan_out
);
  logic [5:0] core_iss_valid;
  logic [5:0] held;
  cuatrix_iq_core #(.SLOTS(SLOTS)) core (.iss_valid(core_iss_valid), .*);
  always_ff @(posedge clk) if (disp_ready) held <= core_iss_valid;
  assign iss_valid = held;
endmodule
EOF
  rtl+=("$out/cuatrix_iq.sv")
fi

printf "%s\n" "$out/kit_cells.sv" models/fakeregfile_64x64.v models/fakeram7_256x32.v "${rtl[@]}" tb/xcheck_tb.sv > "$out/files.f"
poppy --version > "$out/version.txt" 2>&1
nice poppy sim -f "$out/files.f" --top xcheck_tb --seed 1 --threads 4 > "$out/sim.log" 2>&1
rc=$?
grep -m 5 -i -e "error" -e "XCHECK" "$out/sim.log"

if [ "$mode" = "--unreset-flop" ]; then
  if [ $rc -ne 0 ] && grep -q "iss_valid" "$out/sim.log"; then
    echo "xcheck: the unreset flop on iss_valid was caught"
    exit 0
  fi
  echo "xcheck: the unreset flop on iss_valid was NOT caught (exit $rc)"
  exit 1
fi
if [ $rc -eq 0 ] && grep -q "XCHECK PASS" "$out/sim.log"; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL (exit $rc, see $out/sim.log)"
exit 1
