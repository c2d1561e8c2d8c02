#!/bin/bash
# Sign-off of one variant: the layout to GDS and the views, the whole sign-off run, and the
# project's own checks on the routed design. Every step runs; the script fails if any failed.
# Usage: signoff.sh VARIANT [CONFIGURATION]
set -u
cd "$(dirname "$0")/.."

variant=${1:-base}
case $variant in
    south) config=signoff/linosa_mee_south.toml ;;
    *) config=signoff/linosa_mee.toml ;;
esac
config=${2:-$config}
stage=build/linosa_mee-$variant
log=build/signoff-own/$variant
mkdir -p "$log"

passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -20 "$log/$name.log"
    fi
}

# Layout and views
# The south revision takes the base's synthesis and placed pins, and is compared with the base's
# routed layout, so the base is built first.
if [ "$variant" = south ]; then
    step base_layout make VARIANT=base gds
fi
step layout make VARIANT="$variant" gds views
if [ ! -f "$stage/final.gds" ]; then
    echo "no GDS: stopping"
    exit 1
fi

# Hand-off views, each checked once against the layout (the abstract against the GDS, the
# Liberty models read back and timed alone, the netlist against the DEF, the constraints standing
# alone), and the same check seen to fail on four planted faults
step check_views make VARIANT="$variant" check-views
step check_views_bad make VARIANT="$variant" check-views-bad

# Sign-off command, every check
# It takes SIGNOFF_JOBS cores (8 unless given), so that a layout run can go beside it.
jobs=${SIGNOFF_JOBS:-8}
# Only SIGNOFF PASS counts here; OPEN, with every miss on the pending list, is still a failure.
# SIGNOFF_OPTIONS adds options of the run, such as --record after a change of the layout.
options=${SIGNOFF_OPTIONS:-}
step signoff bash -c "signoff run $config -D variant=$variant -j $jobs $options --out build/signoff/linosa_mee-$variant | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"

# Own checks on the routed design
step check_floorplan python3 scripts/check_floorplan.py --variant "$variant" --def "$stage/final.def" \
    --settings flow/settings.tcl --chains "$stage/scan_chains.rpt"
step check_shares python3 scripts/check_shares.py "$stage/final.v"
step scan_flush make -f tests/scan/scan.mk VARIANT="$variant" SCAN_DEF="$stage/final.def" scan-flush
step reset_four_state make -f tests/xprop/xprop.mk xprop
step reset_four_state_netlist make -f tests/xprop/xprop.mk VARIANT="$variant" XPROP_NETLIST="$stage/final.v" xprop-netlist
step reset_four_state_netlist_fault make -f tests/xprop/xprop.mk VARIANT="$variant" XPROP_NETLIST="$stage/final.v" xprop-netlist-fault
step clock_slew make VARIANT="$variant" clock-slew
step check_abstract make VARIANT="$variant" check-abstract
step check_abstract_bad make VARIANT="$variant" check-abstract-bad
step equiv make VARIANT="$variant" equiv NETLIST="$stage/final.v"

# Static drop fed at the met5 strap ends alone, with the workload's activity of the run above,
# and the same check seen to fail against a far tighter limit and with a figure missing
step ir_edge make VARIANT="$variant" IR_SIGNOFF="build/signoff/linosa_mee-$variant" ir-edge
step ir_edge_bad make VARIANT="$variant" IR_SIGNOFF="build/signoff/linosa_mee-$variant" ir-edge-bad

# The revision against the base: pins off the south edge, supply pins at the edges and the
# south pins' order on the routed layouts, and equivalence of the routed netlists with scan held
# off, each also on a planted fault
if [ "$variant" = south ]; then
    step check_pins make VARIANT=south PINS_STAGE=final check-pins
    step check_pins_bad make VARIANT=south PINS_STAGE=final check-pins-bad
    step equiv_revision make VARIANT=south REVISION_STAGE=final equiv-revision
    step equiv_revision_bad make VARIANT=south REVISION_STAGE=final equiv-revision-bad
fi

echo "signoff ($variant): $passed passed, $failed failed"
[ "$failed" -eq 0 ]
