#!/bin/sh
build=${1:-build}
scratch=$(mktemp -d)
status=0

expect_failure() {
    label=$1
    shift
    if "$@" > "$scratch/out.txt" 2>&1; then
        echo "FAIL $label: the check passed a bad input"
        status=1
    else
        echo "PASS $label: the check failed as it should"
        grep -m 3 "FAIL" "$scratch/out.txt" | sed 's/^/    /'
    fi
}

expect_failure "check_withdrawn on tests/cases/withdrawn_macro.v" \
    scripts/check_withdrawn.sh tests/cases/withdrawn_macro.v
expect_failure "sdc_warnings on tests/cases/sdc_warning.log" \
    scripts/sdc_warnings.sh tests/cases/sdc_warning.log
expect_failure "layout_picture on a missing GDS" \
    ${PYTHON_EXE:-python3} scripts/layout_picture.py "$scratch/missing.gds" "$scratch/missing.png" \
    --tech "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt"
expect_failure "layout_picture on tests/cases/other_top.cif, which has no rename_stage" \
    ${PYTHON_EXE:-python3} scripts/layout_picture.py tests/cases/other_top.cif "$scratch/other_top.png" \
    --tech "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt"
expect_failure "view_figures on tests/cases/view_no_clk, whose views have no clk pin" \
    ${PYTHON_EXE:-python3} scripts/view_figures.py --summary tests/cases/view_no_clk/views.txt \
    --handoff tests/cases/view_no_clk

env KIT="$build/kit/kit.tcl" INPUT="$build/place/4_placed.odb" OUTPUT="$scratch/broken.odb" \
    openroad -threads 1 -exit -no_splash tests/cases/break_floorplan.tcl > "$scratch/break.log" 2>&1 || {
    echo "FAIL could not build the bad floorplan"; tail -5 "$scratch/break.log"; exit 1; }
expect_failure "check_floorplan on a turned macro and a cell in the notch" \
    env KIT="$build/kit/kit.tcl" FLOORPLAN_DB="$build/floorplan/2_scan.odb" INPUT="$scratch/broken.odb" \
    openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl

env KIT="$build/kit/kit.tcl" INPUT="$build/place/4_placed.odb" OUTPUT="$scratch/outline.odb" \
    openroad -threads 1 -exit -no_splash tests/cases/break_outline.tcl > "$scratch/outline.log" 2>&1 || {
    echo "FAIL could not build the bad outline"; tail -5 "$scratch/outline.log"; exit 1; }
expect_failure "check_floorplan on a die one site short of the floorplan's" \
    env KIT="$build/kit/kit.tcl" FLOORPLAN_DB="$build/floorplan/2_scan.odb" INPUT="$scratch/outline.odb" \
    openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl

env KIT="$build/kit/kit.tcl" INPUT="$build/place/4_placed.odb" OUTPUT="$scratch/notch.odb" \
    openroad -threads 1 -exit -no_splash tests/cases/break_notch.tcl > "$scratch/notch.log" 2>&1 || {
    echo "FAIL could not build the bad notch"; tail -5 "$scratch/notch.log"; exit 1; }
expect_failure "check_floorplan on a rail and a pin over the notch and tests/cases/wire_over_notch.def" \
    env KIT="$build/kit/kit.tcl" FLOORPLAN_DB="$build/floorplan/2_scan.odb" INPUT="$scratch/notch.odb" \
    DEF=tests/cases/wire_over_notch.def openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl

rm -rf "$scratch"
exit $status
