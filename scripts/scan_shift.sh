#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

TOP_NETLIST=${TOP_NETLIST:?set TOP_NETLIST to the top netlist}
BANK_NETLIST=${BANK_NETLIST:?set BANK_NETLIST to the corr_bank netlist}
BUILD=${BUILD:-build/checks/scan}
SEED=${SEED:-1}
TIME_LIMIT=${TIME_LIMIT:-1200}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACROS=("$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  MACROS+=("$SRAM/$macro.v")
done
for file in "$TOP_NETLIST" "$BANK_NETLIST" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "${MACROS[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; echo "SCAN FAIL"; exit 1; }
done
mkdir -p "$BUILD"

# KIT CELLS
# Specify blocks are dropped and the delayed_* nets that they drive renamed to the pins. Flop
# outputs get 0.1 ns, because the clock tree has none: without it a flop behind more clock
# buffers would take the new value of the flop before it.
{
  cat "$CELLS/sg13g2_udp.v"
  sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_//g' \
    -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$CELLS/sg13g2_stdcell.v"
} > "$BUILD/kit_cells.v"
grep -q 'buf #0.1 (Q, ' "$BUILD/kit_cells.v" || { echo "no flop output delay in the kit copy"; echo "SCAN FAIL"; exit 1; }

# SCAN FLOPS
# Every scan flop of a level must sit on one of its chains. Spare flops are plain flops with a
# tied clock and are counted apart. The search for a chain's length stops a little past the even
# share of the larger level, since the chains are balanced and the fabric chain is the short one.
bank_flops=$(grep -c '^ *sg13g2_sdf' "$BANK_NETLIST" || true)
core_flops=$(grep -c '^ *sg13g2_sdf' "$TOP_NETLIST" || true)
bank_spares=$(grep -c '^ *sg13g2_df[a-z0-9_]* spare_' "$BANK_NETLIST" || true)
core_spares=$(grep -c '^ *sg13g2_df[a-z0-9_]* spare_' "$TOP_NETLIST" || true)
bank_share=$(( (bank_flops + 3) / 4 ))
core_share=$(( (core_flops + 5) / 6 ))
max_length=$(( (bank_share > core_share ? bank_share : core_share) + 32 ))
echo "scan flops: $bank_flops a bank, $core_flops in the top"
echo "spare flops outside the chains: $bank_spares a bank, $core_spares in the top"

# BUILD
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$BUILD/scan_shift.vvp" \
  "$BUILD/kit_cells.v" "${MACROS[@]}" "$BANK_NETLIST" "$TOP_NETLIST" tb/scan_shift_tb.sv > "$BUILD/build.log" 2>&1 \
  || { head -n 20 "$BUILD/build.log"; echo "build failed, see $BUILD/build.log"; echo "SCAN FAIL"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
status=0
timeout "$TIME_LIMIT" vvp -n "$BUILD/scan_shift.vvp" +seed="$SEED" +max_length="$max_length" \
  +bank_flops="$bank_flops" +core_flops="$core_flops" > "$BUILD/run.log" 2>&1 || status=$?
echo "ran in $(( $(date +%s) - start )) s, log $BUILD/run.log"
[ "$status" -ne 124 ] || { echo "no verdict within $TIME_LIMIT s"; echo "SCAN FAIL"; exit 1; }
grep -e '^chain' -e '^FAIL' -e 'changed' -e 'shift cycles' "$BUILD/run.log" | head -n 60 || true
verdict=$(grep -e '^SCAN PASS$' -e '^SCAN FAIL$' "$BUILD/run.log" | tail -n 1 || true)
echo "${verdict:-SCAN FAIL, no verdict}"
[ "$verdict" = "SCAN PASS" ]
