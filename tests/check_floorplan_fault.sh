#!/bin/bash
set -u

start=${SCAN_ODB:-build/flow/4_1_scan.odb}
placed=${PLACE_ODB:-build/flow/4_place.odb}
work=build/flow/fault
mkdir -p $work

openroad -python -no_init -exit tests/floorplan_fault.py $placed $work/4_place_fault.odb > $work/damage.log 2>&1 || {
    cat $work/damage.log
    echo "check_floorplan_fault: 0 passed, 1 failed"
    exit 1
}

# The damaged copy must fail, and name both faults
if openroad -python -no_init -exit flow/check_floorplan.py --start $start --placed $work/4_place_fault.odb > $work/check.log 2>&1; then
    echo "check_floorplan passed a database with a flipped SRAM, a turned SRAM and a cell in the keep-out"
    echo "check_floorplan_fault: 0 passed, 1 failed"
    exit 1
fi
for expected in "has its read pins on its north face" "is placed R90, not upright" "lies in the keep-out"; do
    if ! grep -q "$expected" $work/check.log; then
        cat $work/check.log
        echo "the check did not report: $expected"
        echo "check_floorplan_fault: 0 passed, 1 failed"
        exit 1
    fi
done
grep "^FAIL\|^    " $work/check.log
echo "check_floorplan_fault: 1 passed, 0 failed"
