#!/usr/bin/env bash
# usage: scripts/xcheck.sh NETLIST [BUILD_FOLDER]
# The kit description is $KIT, or build/kit/kit.tcl.
set -euo pipefail
netlist=$1
folder=${2:-build/xcheck}
mkdir -p "$folder"

for tool in yosys iverilog vvp tclsh; do
  command -v "$tool" >/dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
kit=${KIT:-build/kit/kit.tcl}
[ -f "$kit" ] || { echo "XCHECK FAIL: no kit description $kit"; exit 1; }

# CELL MODELS
# Yosys writes each kit cell's Liberty function as Verilog; the clock gates are statetables, so their models are the project's own.
# The routing ECO may leave RVT logic cells and flops, whose libraries sit beside the kit's RVT buffers.
libraries=$(tclsh <<TCL
source $kit
set folder [file dirname [lindex [lsearch -all -inline -glob \$kit_libs(TT) *INVBUF_RVT*] 0]]
set rvt [lsort [glob -nocomplain \$folder/asap7sc7p5t_{AO,OA,SIMPLE}_RVT_TT_nldm_211120.lib.gz \$folder/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]]
if {[llength \$rvt] != 4} { error "RVT logic and flop libraries not found in \$folder" }
puts [join [concat \$kit_libs(TT) \$rvt] " "]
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
iverilog -g2012 -o "$folder/xcheck.vvp" "$folder/cells.v" tests/cases/ICGx2_ASAP7_75t_L.v tests/cases/ICGx8DC_ASAP7_75t_L.v tests/cases/ICGx8DC_ASAP7_75t_SL.v "$folder/netlist.v" \
  tb/fakeram7_128x64.sv tb/xcheck_tb.sv
vvp -n "$folder/xcheck.vvp" | tee "$folder/xcheck.log" | tail -3
grep -q "^XCHECK PASS" "$folder/xcheck.log" || { echo "XCHECK FAIL: see $folder/xcheck.log"; exit 1; }
