#!/bin/bash
# the path class, clock branch and macro path scripts must refuse a SPEF that
# leaves the design's nets without parasitics, here one with a single port net
set -u
cd "$(dirname "$0")/../../.."
database=${1:?usage: run.sh ROUTED_DATABASE}
spef=tests/cases/unannotated_spef/one_net.spef
work=build/checks/unannotated_spef
mkdir -p $work
failed=0

PATH_DB=$database PATH_SPEF=$spef openroad -no_init -threads 2 -exit scripts/path_classes.tcl > $work/path_classes.log 2>&1
status=$?
line=$(grep -m 1 "^PATH CLASSES FAIL" $work/path_classes.log)
if [ $status -ne 0 ] && [ -n "$line" ] && ! grep -q "^PATH CLASSES DONE" $work/path_classes.log; then
    echo "TEST PASS path_classes: $line"
else
    echo "TEST FAIL path_classes: no failure, exit $status (log in $work/path_classes.log)"
    failed=$((failed + 1))
fi

BRANCH_DB=$database BRANCH_SPEF=$spef openroad -no_init -threads 2 -exit scripts/clock_branches.tcl > $work/clock_branches.log 2>&1
status=$?
line=$(grep -m 1 "^CLOCK BRANCHES FAIL" $work/clock_branches.log)
if [ $status -ne 0 ] && [ -n "$line" ] && ! grep -q "^CLOCK BRANCHES DONE" $work/clock_branches.log; then
    echo "TEST PASS clock_branches: $line"
else
    echo "TEST FAIL clock_branches: no failure, exit $status (log in $work/clock_branches.log)"
    failed=$((failed + 1))
fi

CHECK_DB=$database MACRO_SPEF=$spef NUM_THREADS=2 openroad -no_init -threads 2 -exit scripts/macro_paths.tcl > $work/macro_paths.log 2>&1
status=$?
line=$(grep -m 1 "^ANNOTATION FAIL" $work/macro_paths.log)
if [ $status -ne 0 ] && [ -n "$line" ] && grep -q "^MACRO PATHS FAIL" $work/macro_paths.log &&
    ! grep -q "^MACRO PATHS DONE" $work/macro_paths.log; then
    echo "TEST PASS macro_paths: $line"
else
    echo "TEST FAIL macro_paths: no failure, exit $status (log in $work/macro_paths.log)"
    failed=$((failed + 1))
fi

[ $failed -eq 0 ]
