#!/usr/bin/env bash
# Cell models for netlist simulation

set -euo pipefail
out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$out")"
rvt=$(mktemp "$out.XXXXXX")
trap 'rm -f "$rvt"' EXIT

# Delay every register and latch output by 10 ps
# The clock tree runs without delays, so a flop on a late leaf would otherwise take the new value of
# a flop on an early leaf at the same edge, and a scan chain would shift through several stages.
cat "$kit"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_*.v > "$rvt"
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$kit"/asap7sc7p5t_SEQ_RVT_*.v >> "$rvt"
delayed=$(grep -cE '^\s*buf #\(0\.01\) \(QN?, ' "$rvt" || true)
if [ "$delayed" -eq 0 ]; then
  echo "cell_models: FAIL no register output found in the kit's sequential models" >&2
  exit 1
fi

# Add the low-threshold cells under their own names
{ cat "$rvt"; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$rvt"; } > "$out"
echo "cell_models: $(grep -c '^module' "$out") cells, $delayed register outputs delayed, in $out"
