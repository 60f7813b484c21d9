#!/bin/sh
# ---------------------------------------------------------------
# run_tb.sh    Build and run the top-level testbench cases
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mode=ci
build=build/tb
chosen=""
while [ $# -gt 0 ]; do
    case "$1" in
        --ci)       mode=ci ;;
        --quick)    mode=quick ;;
        --full)     mode=full ;;
        --loopback) mode=loopback ;;
        --icarus)   mode=icarus ;;
        --netlist)  mode=netlist ;;
        --coverage) mode=coverage ;;
        --build)    shift; build=$1 ;;
        -*)         echo "run_tb.sh: unknown option $1" >&2; exit 2 ;;
        *)          chosen="$chosen $1" ;;
    esac
    shift
done
build=$(realpath -m "$build")
mkdir -p "$build"

tb_sources="tests/tb/tb_pkg.sv tests/tb/adc_driver.sv tests/tb/qspi_host.sv tests/tb/link_rx.sv
            tests/tb/sdram_model.sv tests/tb/crossing_checks.sv tests/tb/crossing_monitor.sv tests/tb/tb_top.sv"
samples="+samples_a=tests/cases/samples/mixed_a.hex +samples_a_length=8192
         +samples_b=tests/cases/samples/mixed_b.hex +samples_b_length=8192"

# RTL list of the synthesis flow, or every file under rtl/ until it exists
if [ -f flow/sources.f ]; then
    rtl_sources=$(sed -e 's/#.*//' flow/sources.f | tr -s ' \n' ' ')
else
    rtl_sources=$(find rtl -name '*.v' | sort | tr '\n' ' ')
fi
sim_models=$(ls sim/ecp5/*.v 2>/dev/null | tr '\n' ' ')

passed=0
failed=0

missed=0

# A case listed in tests/known_misses.txt is a known miss while it fails,
# and an error once it passes, so the list cannot go stale. The cases of
# the full-length and netlist runs are listed as full/NAME and
# netlist/NAME, because they can miss where the CI length passes.
listed_as() {
    case "$mode" in
        full|netlist) echo "$mode/$1" ;;
        *)            echo "$1" ;;
    esac
}

known_miss() {
    [ -f tests/known_misses.txt ] && grep -q "^$(listed_as "$1") " tests/known_misses.txt
}

result() {
    if [ "$2" -eq 0 ] && known_miss "$1"; then
        failed=$((failed + 1))
        printf '%-16s FAIL %6s s  passes but is listed in tests/known_misses.txt\n' "$1" "$3"
    elif [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        printf '%-16s pass %6s s\n' "$1" "$3"
    elif known_miss "$1"; then
        missed=$((missed + 1))
        printf '%-16s MISS %6s s  known miss: %s\n' "$1" "$3" "$(grep "^$(listed_as "$1") " tests/known_misses.txt | cut -d' ' -f2-)"
    else
        failed=$((failed + 1))
        printf '%-16s FAIL %6s s  %s\n' "$1" "$3" "$4"
    fi
}

finish() {
    [ "$missed" -gt 0 ] && echo "known misses: $missed"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

# ===============================================================
# Build
# ===============================================================

verilate() {
    target=$1
    shift
    start=$(date +%s)
    verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_top --build-jobs 2 -Irtl -Isim/ecp5 \
        -Mdir "$build/$target" -o tb "$@" > "$build/$target.log" 2>&1
    code=$?
    echo "built $target in $(( $(date +%s) - start )) s"
    if [ $code -ne 0 ]; then
        tail -20 "$build/$target.log"
    fi
    return $code
}

# ===============================================================
# Cases
# ===============================================================

# The case folder goes in its own name, because sh has no local
# variables and the caller's $cases must survive the loop-back run.
run_case() {
    case_run "$@"
    case_report "$3"
}

# simulation and check of one case, with their exit codes left in the
# case's folder, so that cases can run side by side
case_run() {
    binary=$1
    case_root=$2
    name=$3
    shift 3
    out="$build/run/$name"
    rm -rf "$out"
    mkdir -p "$out"
    start=$(date +%s)

    # a case may set a longer simulated time in its check.json
    limit=$(sed -n 's/.*"timeout_us": *\([0-9]*\).*/\1/p' "$case_root/$name/check.json" 2>/dev/null)
    limit=${limit:-4000}
    wall=1800
    [ "$limit" -gt 4000 ] && wall=$((limit / 20))
    timeout "$wall" "$binary" +case="$case_root/$name" +cases="$case_root" +out="$out" +timeout_us="$limit" "$@" \
        > "$out/sim.log" 2>&1
    sim_code=$?

    # the report cases run the link checks and the report checks in one pass
    checker=tests/check_link.py
    grep -q '"report"' "$case_root/$name/check.json" 2>/dev/null && checker=tests/check_report.py
    python3 "$checker" --case "$case_root/$name" --out "$out" > "$out/check.log" 2>&1
    check_code=$?
    echo "$sim_code $check_code $(( $(date +%s) - start ))" > "$out/codes"
}

# a second argument names the result in place of the case
case_report() {
    name=$1
    label=${2:-$1}
    out="$build/run/$name"
    read -r sim_code check_code seconds < "$out/codes" || { result "$label" 1 0 "no result"; return; }
    sed -e 's/^/    /' "$out/check.log"
    if [ "$sim_code" -ne 0 ]; then
        result "$label" 1 "$seconds" "simulator exit $sim_code, see $out/sim.log"
    else
        result "$label" "$check_code" "$seconds" ""
    fi
}

# every chosen case, TB_JOBS at a time, reported in list order
run_cases() {
    binary=$1
    case_root=$2
    shift 2
    batch=0
    for name in $chosen; do
        case_run "$binary" "$case_root" "$name" "$@" &
        batch=$((batch + 1))
        if [ "$batch" -ge "${TB_JOBS:-4}" ]; then
            wait
            batch=0
        fi
    done
    wait
    for name in $chosen; do
        case_report "$name"
    done
}

loopback() {
    if verilate loopback -DDUT=loopback_top -DLOOPBACK_DUT $tb_sources tests/tb/loopback_top.sv; then
        run_case "$build/loopback/tb" tests/cases loopback $samples +sdram_exercise
    else
        result loopback 1 0 "build failed"
    fi
}

case "$mode" in
    loopback)
        loopback
        finish
        ;;

    icarus)
        # x_monitor is a second root that fails the run on an unknown
        # control output once its reset has been released.
        start=$(date +%s)
        out="$build/run/fourstate"
        rm -rf "$out"
        mkdir -p "$out"
        if iverilog -g2012 -DDUT=butwal_chan_top -DSDRAM_WORDS=65536 -Irtl -Isim/ecp5 -s tb_top -s x_monitor \
               -o "$build/fourstate.vvp" $sim_models $rtl_sources $tb_sources tests/tb/x_monitor.sv \
               > "$build/fourstate.log" 2>&1; then
            timeout 3600 vvp -n "$build/fourstate.vvp" +case=tests/cases/fourstate +cases=tests/cases \
                +out="$out" +timeout_us=200 > "$out/sim.log" 2>&1
            sim_code=$?
            python3 tests/check_link.py --case tests/cases/fourstate --out "$out" > "$out/check.log" 2>&1
            code=$?
            sed -e 's/^/    /' "$out/check.log"
            for group in core link; do
                if ! grep -q " x_monitor armed $group\$" "$out/events.txt" 2>/dev/null; then
                    echo "    x_monitor never armed its $group outputs"
                    code=1
                fi
            done
            if [ $sim_code -ne 0 ]; then
                result fourstate 1 $(( $(date +%s) - start )) "simulator exit $sim_code, see $out/sim.log"
            else
                result fourstate $code $(( $(date +%s) - start )) ""
            fi
        else
            tail -20 "$build/fourstate.log"
            result fourstate 1 $(( $(date +%s) - start )) "iverilog build failed"
        fi
        finish
        ;;

    netlist)
        # Smoke run on the netlist of the CI synthesis script. The yosys
        # library gives the logic cells and the project's models the
        # rest. Its cells_sim.v is left out, because it declares DP16KD
        # as an empty black box, and simcells.v supplies the tristate
        # buffers that write_verilog leaves as cells.
        start=$(date +%s)
        library="$(yosys-config --datdir)"
        json="$build/netlist/butwal_chan.json"
        netlist="$build/netlist/butwal_chan_top.v"
        mkdir -p "$build/netlist"
        if ! SYNTH_JSON="$json" yosys -q -l "$build/netlist/yosys.log" -c flow/synth.tcl \
                > "$build/netlist/synth.log" 2>&1 ||
           ! yosys -q -p "read_json $json; write_verilog -noattr $netlist" >> "$build/netlist/synth.log" 2>&1; then
            result full_class_a 1 $(( $(date +%s) - start )) "synthesis failed, see $build/netlist/synth.log"
            finish
        fi
        echo "synthesized in $(( $(date +%s) - start )) s"

        # Unoptimized and ungrouped, the netlist builds in about 10 minutes
        # instead of 45 at -Os, and the case still runs in about a minute.
        # The project's models come first, because the first definition of
        # a module wins and the library's TRELLIS_IO has a tristate that
        # Verilator cannot take at the top level. The case runs once with
        # the DP16KD model on each rule of the 36-bit read, low half on DOA
        # and low half on DOB.
        root=$build
        for rule in doa dob; do
            build="$root/low_on_$rule"
            mkdir -p "$build"
            option=""
            [ "$rule" = dob ] && option=-DDP16KD_LOW_ON_DOB
            if verilate netlist_obj --output-groups 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                   -DDUT=butwal_chan_top -DNETLIST $option -I"$library/ecp5" \
                   $sim_models "$library/ecp5/common_sim.vh" "$library/ecp5/ccu2c_sim.vh" \
                   "$library/simcells.v" "$netlist" $tb_sources; then
                case_run "$build/netlist_obj/tb" tests/cases full_class_a
                case_report full_class_a "low_on_$rule/full_class_a"
            else
                result "low_on_$rule/full_class_a" 1 0 "netlist build failed, see $build/netlist_obj.log"
            fi
        done
        finish
        ;;
esac

# case list of the CI, full-length and coverage runs
cases=tests/cases
if [ "$mode" = full ]; then
    cases="$build/cases_full"
    python3 tests/gen_cases.py --full --out "$cases" || { result generate 1 0 "gen_cases failed"; finish; }
fi
named=$chosen
if [ -z "$chosen" ]; then
    chosen="full_mixed full_class_a retune_offsets reset_domains port_restart lost_clock qspi_phase capture
            latency latency_phases reset_release engine_release_commit core_reset_host capture_stop irq
            irq_capture port_ctrl link_train engine_reset_edges late_answers status_no_answer engine_reset_join
            drift_window drift_restart pll_restart capture_drain capture_turnaround capture_start_clock"
    for extra in "$cases"/protocol_*; do
        [ -d "$extra" ] && chosen="$chosen $(basename "$extra")"
    done
    chosen="$chosen report_steady report_retune report_lost_clock report_engine_reset report_interval_change
            report_hold_sweep report_reset_access report_publish_race report_hold_close"
    [ "$mode" = full ] && chosen="$chosen report_full report_full_scale capture_long"
fi

# CI cases with line coverage, merged by tests/coverage.py. The RTL is
# built from a copy under the build folder, so the report quotes the
# lines that were measured even if rtl/ changes during the run.
if [ "$mode" = coverage ]; then
    snapshot="$build/sources"
    rm -rf "$snapshot"
    mkdir -p "$snapshot"
    cp --parents $rtl_sources "$snapshot"
    copied=$(for file in $rtl_sources; do printf '%s ' "$snapshot/$file"; done)
    if verilate coverage --coverage-line -DDUT=butwal_chan_top $sim_models $copied $tb_sources; then
        for name in $chosen; do
            run_case "$build/coverage/tb" "$cases" "$name" +verilator+coverage+file+"$build/run/$name/coverage.dat"
        done
    else
        for name in $chosen; do
            result "$name" 1 0 "coverage build failed, see $build/coverage.log"
        done
    fi
    finish
fi

# one full-load case on the design, for planted faults
if [ "$mode" = quick ]; then
    if verilate design -DDUT=butwal_chan_top $sim_models $rtl_sources $tb_sources; then
        run_case "$build/design/tb" "$cases" full_mixed
    else
        result full_mixed 1 0 "design build failed, see $build/design.log"
    fi
    finish
fi

loopback
start=$(date +%s)
python3 tests/check_link.py --selftest --out "$build/selftest" > "$build/selftest.log" 2>&1
result checker "$?" $(( $(date +%s) - start )) "see $build/selftest.log"
if verilate design -DDUT=butwal_chan_top $sim_models $rtl_sources $tb_sources; then
    run_cases "$build/design/tb" "$cases"
else
    for name in $chosen; do
        result "$name" 1 0 "design build failed, see $build/design.log"
    done
fi

# The report unit's own cases of k = 16, the sequence wrap and the
# REPORT_DROPPED saturation, each beyond what a top-level run can hold.
if [ "$mode" = full ] && [ -z "$named" ]; then
    start=$(date +%s)
    make --no-print-directory -C tests/unit/report full BUILD="$build/report_unit" > "$build/report_unit.log" 2>&1
    code=$?
    grep -E '^report_unit_[a-z0-9_]+ +(pass|FAIL|MISS)' "$build/report_unit.log" | sed -e 's/^/    /'
    result report_unit_full "$code" $(( $(date +%s) - start )) "see $build/report_unit.log"
fi
finish
