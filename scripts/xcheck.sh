#!/usr/bin/env bash
# usage: scripts/xcheck.sh NETLIST [BUILD_FOLDER]
set -euo pipefail
netlist=$1
folder=${2:-build/xcheck}
mkdir -p "$folder"

for tool in yosys iverilog vvp tclsh; do
  command -v "$tool" >/dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }

# CELL MODELS
# Yosys writes each kit cell's Liberty function as Verilog; the clock gate is a statetable, so its model is our own.
libraries=$(tclsh <<'TCL'
source build/kit/kit.tcl
puts [join $kit_libs(TT) " "]
TCL
)
commands=""
for library in $libraries; do
  commands="$commands read_liberty -ignore_miss_func -ignore_miss_dir $library;"
done
yosys -q -p "$commands write_verilog -noattr $folder/cells.v"

# PHYSICAL CELLS
# Taps and fill have no pins and no Liberty function, so a placed or final netlist loses them here.
grep -v -E '^ *(TAPCELL|FILLER)[A-Za-z0-9_]* [^ ]+ \(\);$' "$netlist" > "$folder/netlist.v" || true

# FOUR-STATE RUN
iverilog -g2012 -o "$folder/xcheck.vvp" "$folder/cells.v" tests/cases/ICGx2_ASAP7_75t_L.v "$folder/netlist.v" \
  tb/fakeram7_128x64.sv tb/xcheck_tb.sv
vvp -n "$folder/xcheck.vvp" | tee "$folder/xcheck.log" | tail -3
grep -q "^XCHECK PASS" "$folder/xcheck.log" || { echo "XCHECK FAIL: see $folder/xcheck.log"; exit 1; }
