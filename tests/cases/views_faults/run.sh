#!/bin/bash
# make views must refuse a run without its sign-off output, without its
# database, or with a sign-off output of another database, and the views check
# must reject a views folder with a planted fault. Revision B's views are
# named by the revision and keep the module's name as their cell:
#   run.sh build/views/magdalena_toa_revb build/magdalena_toa_revb \
#       build/signoff/magdalena_toa_revb magdalena_toa_revb
set -u
cd "$(dirname "$0")/../../.."
views=${1:?usage: run.sh VIEWS_FOLDER [BUILD_FOLDER SIGNOFF_FOLDER [DESIGN]]}
build=${2:-build/magdalena_toa}
signoff=${3:-build/signoff/magdalena_toa}
design=${4:-magdalena_toa}
cell=magdalena_toa
work=build/checks/views_faults_$design
rm -rf $work
mkdir -p $work
failed=0

expect() {
    local name=$1 pattern=$2 log=$3 status=$4
    local line
    line=$(grep -m 1 -E "$pattern" "$log")
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "TEST PASS $name: $line"
    else
        echo "TEST FAIL $name: exit $status, no line matching '$pattern' (log in $log)"
        failed=$((failed + 1))
    fi
}

# inputs of make views: an empty sign-off folder, a build folder without its
# database, and a sign-off report that read another database
mkdir -p $work/no_signoff $work/no_database $work/other_database
make views VIEW_DESIGN=$design VIEW_BUILD=$build VIEW_SIGNOFF=$work/no_signoff VIEW_DIR=$work/views_no_signoff > $work/no_signoff.log 2>&1
expect no_signoff "^VIEWS FAIL inputs: .*no_signoff/report.json" $work/no_signoff.log $?

ln -s "$(realpath $build/final.gds)" $work/no_database/final.gds
make views VIEW_DESIGN=$design VIEW_BUILD=$work/no_database VIEW_SIGNOFF=$signoff VIEW_DIR=$work/views_no_database \
    > $work/no_database.log 2>&1
expect no_database "^VIEWS FAIL inputs: .*no_database/final.odb" $work/no_database.log $?

cp -rs "$(realpath $signoff)/." $work/other_database/
rm $work/other_database/report.json
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
for key in report["inputs"]:
    if key.endswith(".odb"):
        report["inputs"][key] = "0" * 64
json.dump(report, open(sys.argv[2], "w"))
' $signoff/report.json $work/other_database/report.json
make views VIEW_DESIGN=$design VIEW_BUILD=$build VIEW_SIGNOFF=$work/other_database VIEW_DIR=$work/views_other_database \
    > $work/other_database.log 2>&1
expect other_database "^VIEWS FAIL inputs: .*did not read .*final.odb" $work/other_database.log $?

# the views check on a copy of the good folder, first unchanged, then with one
# fault each; large files stay links to the good folder
check() {
    python3 flow/views.py check --build $build --signoff $signoff --corners SS TT FF --modes func shift \
        --rails VDD VSS --dir $1 --design $design --cell $cell --signal-layers M1 M2 M3 M4 M5 M6 M7
}

copy() {
    rm -rf $work/$1
    cp -rs "$(realpath $views)" $work/$1
    rm -f $work/$1/manifest.txt
}

# the copy's own file in place of a link, so that the fault stays in the copy
own() {
    cp --remove-destination "$(readlink -f $1)" $1
}

copy unchanged
check $work/unchanged > $work/unchanged.log 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "TEST PASS unchanged: $(tail -n 1 $work/unchanged.log)"
else
    echo "TEST FAIL unchanged: the good folder does not pass (log in $work/unchanged.log)"
    failed=$((failed + 1))
fi

copy model_pin
own $work/model_pin/lib/${design}_SS.lib
sed -i 's/pin("chest_valid")/pin("chest_valid_lost")/' $work/model_pin/lib/${design}_SS.lib
check $work/model_pin > $work/model_pin.log 2>&1
expect model_pin "^VIEWS FAIL check: lib/${design}_SS.lib: pins differ" $work/model_pin.log $?

copy model_hold
own $work/model_hold/lib/${design}_TT.lib
sed -i 's/timing_type : hold_rising/timing_type : non_seq_hold_rising/' $work/model_hold/lib/${design}_TT.lib
check $work/model_hold > $work/model_hold.log 2>&1
expect model_hold "^VIEWS FAIL check: lib/${design}_TT.lib: no hold_rising arc" $work/model_hold.log $?

copy lef_layer
own $work/lef_layer/$design.lef
sed -i '0,/LAYER M4 ;/s//LAYER M8 ;/' $work/lef_layer/$design.lef
check $work/lef_layer > $work/lef_layer.log 2>&1
expect lef_layer "^VIEWS FAIL check: $design.lef: signal pins outside" $work/lef_layer.log $?

copy model_drive
own $work/model_drive/sdc/$design.func.model.sdc
echo "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {core_clk}]" \
    >> $work/model_drive/sdc/$design.func.model.sdc
check $work/model_drive > $work/model_drive.log 2>&1
expect model_drive "^VIEWS FAIL check: sdc/$design.func.model.sdc: set_driving_cell" $work/model_drive.log $?

copy model_cell
own $work/model_cell/lib/${design}_FF.lib
sed -i "s/cell (\"\\?$cell\"\\?)/cell (${cell}_renamed)/" $work/model_cell/lib/${design}_FF.lib
check $work/model_cell > $work/model_cell.log 2>&1
expect model_cell "^VIEWS FAIL check: .*lib/${design}_FF.lib: library ${design}_FF, cell ${cell}_renamed" $work/model_cell.log $?

# a fast model that took the slow corner's delays, as a session with both
# corners loaded writes it
copy model_corner
rm $work/model_corner/lib/${design}_FF.lib
sed "s/^library (\"\\?${design}_SS\"\\?)/library (${design}_FF)/" "$(readlink -f $views/lib/${design}_SS.lib)" \
    > $work/model_corner/lib/${design}_FF.lib
check $work/model_corner > $work/model_corner.log 2>&1
expect model_corner "^VIEWS FAIL check: lib/${design}_FF.lib: clock-to-output not below TT's" $work/model_corner.log $?

copy no_report
rm $work/no_report/reports/timing/func/FF/hold.rpt
check $work/no_report > $work/no_report.log 2>&1
expect no_report "^VIEWS FAIL check: reports/timing/func/FF/hold.rpt is missing" $work/no_report.log $?

rm -rf $work/unchanged $work/model_pin $work/model_hold $work/lef_layer $work/model_drive $work/model_cell $work/model_corner $work/no_report \
    $work/other_database $work/no_database
[ $failed -eq 0 ]
