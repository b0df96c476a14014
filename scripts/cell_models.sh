#!/usr/bin/env bash
# ASAP7 cell models from Liberty
#
# The kit's Verilog models hold only the RVT flavour, and copies renamed for
# the other flavours break their `ifdef blocks under Icarus. Yosys writes
# plain models of every flavour from the typical Liberty instead. It leaves
# out the clock gates, which are written here, and the tap cells, which have
# no Liberty view and are left empty.
set -euo pipefail
cd "$(dirname "$0")/.."

output="${1:?usage: cell_models.sh OUTPUT.v}"
liberty="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM"
mkdir -p "$(dirname "$output")"

# Collect the typical libraries of each flavour
files=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ -f "${found[0]}" ] || { echo "cell-models: no $group $vt Liberty in $liberty"; exit 1; }
    files+=("${found[0]}")
  done
done

# Write the logic and flip-flop cells
echo "cell-models: reading ${#files[@]} Liberty files"
yosys -q -p "read_liberty -ignore_miss_func ${files[*]}; write_verilog -noattr $output.tmp"

# Write the clock gates: the enable latch is open while CLK is low
for file in "$liberty"/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib; do
  grep -o 'cell *(ICG[A-Za-z0-9_]*)' "$file" | sed 's/cell *(\(.*\))/\1/'
done | sort -u | while read -r cell; do
  cat <<EOF
module $cell(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done >> "$output.tmp"

# Write the tap cells
for vt in R L SL; do
  printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n' "$vt"
done >> "$output.tmp"

mv "$output.tmp" "$output"
echo "cell-models: $(grep -c '^module ' "$output") cells in $output"
