#!/bin/bash
# the revision comparison must fail on each change that revision B may not make
set -u
cd "$(dirname "$0")/../../.."
base=${1:?usage: run.sh BASE_DATABASE REVISION_B_DATABASE}
good=${2:?usage: run.sh BASE_DATABASE REVISION_B_DATABASE}
work=build/checks/revision_compare_faults
mkdir -p $work
failed=0

while read -r fault expected; do
    if ! FAULT=$fault GOOD_DB=$good BAD_DB=$work/$fault.odb \
            openroad -no_init -exit tests/cases/revision_compare_faults/plant.tcl > $work/$fault.plant.log 2>&1; then
        echo "TEST FAIL $fault: the fault could not be planted (log in $work/$fault.plant.log)"
        failed=$((failed + 1))
        continue
    fi
    DESIGN=magdalena_toa_revb BASE_DB=$base REVB_DB=$work/$fault.odb openroad -no_init -exit scripts/compare_revisions.tcl > $work/$fault.log 2>&1
    status=$?
    line=$(grep -m 1 "^FAIL $expected:" $work/$fault.log)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "TEST PASS $fault: $line"
    else
        echo "TEST FAIL $fault: no '$expected' failure, exit $status (log in $work/$fault.log)"
        failed=$((failed + 1))
    fi
    rm -f $work/$fault.odb
done << 'END'
macro_moved macros
north_pin_moved west_north_pins
clock_root_moved clock_root
east_pins_swapped east_pins
core_widened utilization
instances_added added_instances
END

[ $failed -eq 0 ]
