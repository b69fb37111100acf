#!/usr/bin/env bash
# =============================================================================
# synth_cells.sh
# Trial synthesis cell counts of the solver units
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/solver/synth
lib=$out/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$lib"

# Liberty at SS, RVT
for group in SIMPLE AO OA INVBUF; do
  if [ ! -f "$lib/$group.lib" ]; then
    zcat "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > "$lib/$group.lib"
  fi
done
seq_lib=$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

for unit in pnc_tap_solver pnc_factor pnc_refit; do
  cat > "$out/$unit.ys" <<EOF
plugin -i slang
read_slang $root/rtl/pnc_divider.sv $root/rtl/$unit.sv --top $unit
synth -booth -flatten -top $unit
clockgate -liberty $seq_lib -min_net_size 4
dfflibmap -liberty $seq_lib
abc -liberty $lib/SIMPLE.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/INVBUF.lib -liberty $seq_lib
opt_clean
stat
write_verilog -noattr $out/$unit.v
EOF
  yosys -q -l "$out/$unit.log" -s "$out/$unit.ys" > /dev/null
  cells=$(grep -E '^ +[0-9]+ cells$' "$out/$unit.log" | tail -1 | awk '{print $1}')
  flops=$(awk '/Printing statistics/ {n++} n == 2 && /DFF.*ASAP7/ {sum += $1} END {print sum + 0}' "$out/$unit.log")
  gates=$(awk '/Printing statistics/ {n++} n == 2 && /ICG.*ASAP7/ {sum += $1} END {print sum + 0}' "$out/$unit.log")
  echo "$unit cells $cells flops $flops clock_gates $gates"
done
