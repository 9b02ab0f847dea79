#!/bin/bash
# whole flow to GDS, the sign-off command in full, then the project's own checks,
# for the base and then for revision B
set -u -o pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
design=magdalena_toa
build=build/$design
logs=build/checks/signoff
backend_target=backend
mkdir -p $logs
results=()
failed=0

record() {
    results+=("$(printf '%-4s  %-16s %s' "$1" "$2" "$3")")
    [ "$1" = PASS ] || failed=$((failed + 1))
}

# run one step into its log; the step passes on exit status 0 only
step() {
    local name=$1
    shift
    echo "== $name"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL) |^(SCAN SHIFT|TARGETS CHECK|REVISION B READINESS|REVISION COMPARE|FLOORPLAN CHECK|FOURSTATE|BUMP SITES|CLOCK|SIGNOFF)" "$logs/$name.log"
    if [ $status -eq 0 ]; then
        record PASS "$name" "log in $logs/$name.log"
    else
        tail -n 20 "$logs/$name.log"
        record FAIL "$name" "exit $status, log in $logs/$name.log"
    fi
    return $status
}

# checkout
commit=$(git rev-parse --short HEAD 2> /dev/null || echo none)
changed=$(git status --porcelain 2> /dev/null | wc -l)
if [ "$commit" = none ]; then
    record FAIL checkout "not a git checkout"
elif [ "$changed" -ne 0 ]; then
    record FAIL checkout "$commit with $changed files changed or untracked, so the run is of no commit"
else
    record PASS checkout "$commit, clean"
fi

# flow to GDS
built=0
if step place make place; then
    if [ ! -f flow/backend.mk ]; then
        record FAIL backend "flow/backend.mk does not exist, so there is no clock tree, routing or GDS"
    elif ! make -n $backend_target > $logs/backend_target.log 2>&1; then
        record FAIL backend "make has no target '$backend_target' (log in $logs/backend_target.log)"
    elif step backend make $backend_target; then
        missing=""
        for file in $build/final.odb $build/final.gds; do
            [ -s $file ] || missing="$missing $file"
        done
        if [ -n "$missing" ]; then
            record FAIL layout "make $backend_target left no$missing"
        else
            built=1
        fi
    fi
else
    record FAIL backend "not run, because placement failed"
fi

# sign-off command, every group
echo "== signoff"
# SIGNOFF_RECORD=1 renews runs/signoff.csv, after a change that moves the figures
record_option=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record_option=(--record)
signoff run signoff/$design.toml "${record_option[@]}" --out build/signoff/$design > $logs/signoff.log 2>&1
status=$?
verdict=$(grep -E "^SIGNOFF " $logs/signoff.log | tail -n 1)
echo "${verdict:-no verdict line}"
if [ $status -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN) ]]; then
    record PASS signoff "$verdict"
else
    tail -n 40 $logs/signoff.log
    record FAIL signoff "${verdict:-no verdict line}, exit $status, log in $logs/signoff.log"
fi

# project checks
step reset_x bash scripts/check_reset_x.sh
if [ $built -eq 1 ]; then
    netlist=$build/final.odb
    [ -f $build/final.v ] && netlist=$build/final.v
    step scan_shift bash scripts/scan_shift_sim.sh $netlist
    step targets env CHECK_DB=$build/final.odb openroad -no_init -exit scripts/check_targets.tcl
    step revb_readiness env CHECK_DB=$build/final.odb openroad -no_init -exit scripts/revb_readiness.tcl
    step clock_report env CLOCK_DB=$build/final.odb openroad -no_init -exit scripts/clock_report.tcl
    # the drop analysis feeds the supply at these points, so they must lie on the final straps
    if step bump_sites env CHECK_DB=$build/final.odb BUMP_FILE=$logs/bumps.toml openroad -no_init -exit scripts/bump_sites.tcl; then
        if ! cmp -s $logs/bumps.toml signoff/$design.bumps.toml; then
            record FAIL bump_points "signoff/$design.bumps.toml differs from the points of the final straps in $logs/bumps.toml"
        fi
    fi
    # hand-off views of the finished layout, with the sign-off run's reports
    step views make views
else
    for name in scan_shift targets revb_readiness clock_report bump_sites views; do
        record FAIL $name "not run, because the layout was not built"
    done
fi

# revision B, an ECO on the base's routed database
revb=${design}_revb
revb_build=build/$revb
revb_built=0
if [ $built -eq 1 ]; then
    if step revb_backend make revb; then
        missing=""
        for file in $revb_build/final.odb $revb_build/final.gds; do
            [ -s $file ] || missing="$missing $file"
        done
        if [ -n "$missing" ]; then
            record FAIL revb_layout "make revb left no$missing"
        else
            revb_built=1
        fi
    fi
else
    record FAIL revb_backend "not run, because the base's layout was not built"
fi

echo "== revb_signoff"
signoff run signoff/$revb.toml "${record_option[@]}" --out build/signoff/$revb > $logs/revb_signoff.log 2>&1
status=$?
revb_verdict=$(grep -E "^SIGNOFF " $logs/revb_signoff.log | tail -n 1)
echo "${revb_verdict:-no verdict line}"
if [ $status -eq 0 ] && [[ $revb_verdict =~ ^SIGNOFF\ (PASS|OPEN) ]]; then
    record PASS revb_signoff "$revb_verdict"
else
    tail -n 40 $logs/revb_signoff.log
    record FAIL revb_signoff "${revb_verdict:-no verdict line}, exit $status, log in $logs/revb_signoff.log"
fi

# revision B keeps the base's RTL, and its chains are the base's, so the
# base's chain report stands for both
step revb_reset_x bash scripts/check_reset_x.sh
if [ $revb_built -eq 1 ]; then
    step revb_scan_shift env SCAN_WORK=build/checks/revb_scan_shift bash scripts/scan_shift_sim.sh $revb_build/final.v
    step revb_targets env DESIGN=$revb CHECK_DB=$revb_build/final.odb openroad -no_init -exit scripts/check_targets.tcl
    step revb_clock_report env DESIGN=$revb BUILD_DIR=$revb_build CLOCK_DB=$revb_build/final.odb \
        openroad -no_init -exit scripts/clock_report.tcl
    if step revb_bump_sites env DESIGN=$revb CHECK_DB=$revb_build/final.odb BUMP_FILE=$logs/revb_bumps.toml \
            openroad -no_init -exit scripts/bump_sites.tcl; then
        if ! cmp -s $logs/revb_bumps.toml signoff/$revb.bumps.toml; then
            record FAIL revb_bump_points "signoff/$revb.bumps.toml differs from the points of the final straps in $logs/revb_bumps.toml"
        fi
    fi
    # DESIGN names the revision whose flow settings the comparison reads; make
    # exports the base's
    step revb_compare env DESIGN=$revb BASE_DB=$build/final.odb REVB_DB=$revb_build/final.odb \
        openroad -no_init -exit scripts/compare_revisions.tcl
    step revb_views make views VIEW_DESIGN=$revb
else
    for name in revb_scan_shift revb_targets revb_clock_report revb_bump_sites revb_compare revb_views; do
        record FAIL $name "not run, because revision B's layout was not built"
    done
fi

echo
echo "sign-off run of $commit"
printf '%s\n' "${results[@]}"
if [ $failed -eq 0 ]; then
    echo "MAKE SIGNOFF PASS: ${verdict}; revision B ${revb_verdict}"
    exit 0
fi
echo "MAKE SIGNOFF FAIL: $failed of ${#results[@]} steps"
exit 1
