#!/bin/bash
# Landing checks: model tests, unit benches, the sign-off subset, the flow at full size through
# detailed routing, sign-off checks and equivalence on the routed design, the south revision
# routed and held to the base, the early sign-off run and the project's own checks.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
ci_route_iterations=5
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
        tail -3 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -30 "build/ci/$name.log"
    fi
}

# Steps in the background, for checks that only read the placed design: they run one after
# the other beside the routing steps and are reported, in order, at the end. A step without a
# result fails.
background=()
record() {
    local name=$1
    shift
    rm -f "build/ci/$name.status"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo PASS > "build/ci/$name.status"
    else
        echo FAIL > "build/ci/$name.status"
    fi
}

report_background() {
    wait
    local name
    for name in "${background[@]}"; do
        echo "=== $name"
        if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = PASS ]; then
            passed=$((passed + 1))
            echo "PASS $name"
            tail -3 "build/ci/$name.log"
        else
            failed=$((failed + 1))
            echo "FAIL $name"
            tail -30 "build/ci/$name.log"
        fi
    done
}

# A planted fault of the share check passes only on the violation it was planted for, so that
# a crash or an unreadable netlist does not count as a catch.
share_fault() {
    local output status
    output=$(python3 scripts/check_shares.py "$1")
    status=$?
    printf '%s\n' "$output"
    [ "$status" -eq 1 ] && grep -qF -- "$2" <<< "$output"
}

# model and unit benches
step model python3 -m pytest -q tests/test_model.py tests/test_admission.py tests/test_check_stage.py
step unit make -f tests/unit/unit.mk unit

# sign-off subset on the RTL
step signoff_function signoff run signoff/linosa_mee.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# flow at full size
step flow make groute
# The trial's target: setup within 5% of the period at placement, hold met.
step placed_timing scripts/pending_gate.py placed_timing -- \
    scripts/check_stage.py --timing build/linosa_mee-base/9_placed_timing.rpt --setup-floor -0.5
step global_route scripts/pending_gate.py global_route -- \
    scripts/check_stage.py --route-log build/linosa_mee-base/10_global_route.log
# The scan flush of the placed netlist, good and faulted, runs beside routing (4 threads).
(
    record scan_flush make -f tests/scan/scan.mk scan-flush
    record scan_flush_bad make -f tests/scan/scan.mk scan-flush-bad
) &
background+=(scan_flush scan_flush_bad)
# detailed routing, capped at a few iterations, and the checks of the routed design
# The router's violations, negative slack and anything else the sign-off command finds there
# fail unless signoff/pending lists them.
step flow_route make ROUTE_END_ITER=$ci_route_iterations route
step routed_signoff signoff run signoff/linosa_mee.toml -D layout=14_detail_route -D trial=-capped \
    --only placement,macros,grid,routing,constrained,sdc,exceptions,slack --out build/signoff/ci-routed
step equiv make equiv NETLIST=build/linosa_mee-base/14_detail_route.v
step equiv_bad make equiv-bad NETLIST=build/linosa_mee-base/14_detail_route.v
step routed_shares scripts/pending_gate.py routed_shares -- \
    python3 scripts/check_shares.py build/linosa_mee-base/14_detail_route.v

# The revision places the base's routed logic again; CI's base is routed to its capped detailed
# route only, so the revision reads that netlist.
export BASE_NETLIST_STAGE=14_detail_route
step flow_south make VARIANT=south groute
step check_floorplan_south scripts/pending_gate.py check_floorplan_south -- \
    python3 scripts/check_floorplan.py --variant south --def build/linosa_mee-south/8_detail_place.def \
    --settings flow/settings.tcl --chains build/linosa_mee-south/scan_chains.rpt
step check_pins make VARIANT=south check-pins
step check_pins_bad make VARIANT=south check-pins-bad
# The revision routed as the base is, its pins and netlist held to the base's routed ones
step flow_south_route make VARIANT=south ROUTE_END_ITER=$ci_route_iterations route
step check_pins_routed make VARIANT=south PINS_STAGE=14_detail_route check-pins
step equiv_revision make VARIANT=south REVISION_STAGE=14_detail_route equiv-revision
step equiv_revision_bad make VARIANT=south REVISION_STAGE=14_detail_route equiv-revision-bad
step routed_shares_south scripts/pending_gate.py routed_shares_south -- \
    python3 scripts/check_shares.py build/linosa_mee-south/14_detail_route.v
step signoff_early signoff run signoff/linosa_mee.toml --early build/linosa_mee-base/8_detail_place.def --out build/signoff/ci-early

# own checks, each seen to fail on a bad input
step check_floorplan scripts/pending_gate.py check_floorplan -- \
    python3 scripts/check_floorplan.py --def build/linosa_mee-base/8_detail_place.def \
    --settings flow/settings.tcl --chains build/linosa_mee-base/scan_chains.rpt
step check_floorplan_bad make check-floorplan-bad
step check_shares scripts/pending_gate.py check_shares -- \
    python3 scripts/check_shares.py build/linosa_mee-base/1_synth.v
step check_shares_bad share_fault tests/cases/share_join_bad.v 'JOINED y_s0[0]: x#[0]'
step check_shares_delay_bad share_fault tests/cases/share_join_delay_bad.v 'JOINED y_s0[0]: x#[0]'
step check_shares_output_bad share_fault tests/cases/share_output_bad.v 'JOINED y[0]: x#[0]'
step check_shares_hrdata_bad share_fault tests/cases/share_hrdata_cross_bad.v 'JOINED ahb_ram_hrdata[0]: y#[0] share 1'
step check_shares_queue_bad share_fault tests/cases/share_queue_bad.v \
    'JOINED u_sched.u_nvm.entry_share0[0][0]: u_nvm_port.queue[0].share#[0]'
step check_shares_queue_width_bad share_fault tests/cases/share_queue_width_bad.v \
    'QUEUE u_ram_port.queue[0] is 152 bits wide, the layout has 151'
step check_shares_merge_base_bad share_fault tests/cases/share_merge_base_bad.v \
    'JOINED u_sched.u_ram.entry_share0[2][5]: u_sched.u_ram.merge_base#[5]'
step check_shares_domain_queue_bad share_fault tests/cases/share_domain_queue_bad.v \
    'JOINED u_sched.u_nvm.entry_share0[0][0]: u_nvm_port.pending_#[0] share 0, u_nvm_port.queue[0].share#[0] share 1'
step check_shares_domain_merge_bad share_fault tests/cases/share_domain_merge_bad.v \
    'JOINED u_sched.u_nvm.entry_share0[1][5]: u_sched.u_nvm.merge_base#[5] share 0, u_sched.u_nvm.entry_#[1][5] share 1'
step reset_four_state make -f tests/xprop/xprop.mk xprop
step reset_four_state_bad make -f tests/xprop/xprop.mk xprop-fault

report_background

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
