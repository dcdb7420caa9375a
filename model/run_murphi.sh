#!/bin/sh
# Model check of the plane-switch rule (make model)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
model=$root/model/plane_switch.m
work=$root/build/model
mkdir -p "$work"

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur is not installed (Debian package rumur)"
    exit 1
fi

status=0

# Write a variant of the model with one constant changed, and refuse a
# substitution that matched nothing, so a renamed constant cannot turn a
# variant into a second copy of the design.
variant() {
    name=$1
    shift
    cp "$model" "$work/$name.m"
    for change in "$@"; do
        from=${change%%=>*}
        to=${change#*=>}
        if ! grep -qx "  $from" "$work/$name.m"; then
            echo "FAIL $name: no line '$from' in the model"
            return 1
        fi
        sed -i "s/^  $from\$/  $to/" "$work/$name.m"
    done
}

# Generate, compile and run one variant with a five-minute limit.
verify() {
    name=$1
    shift
    rumur "$@" --output "$work/$name.c" "$work/$name.m" >"$work/$name.rumur.txt" 2>&1 || return 2
    cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.txt" 2>&1 || return 2
    start=$(date +%s)
    timeout 300 "$work/$name" >"$work/$name.txt" 2>&1
    result=$?
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.txt")
    echo "$name: ${states:-no} states, $(( $(date +%s) - start )) s"
    return $result
}

# The design must pass with plane B later than plane A and the other way round
for order in b_later a_later; do
    case $order in
        b_later) variant "design_$order" || { status=1; continue; } ;;
        a_later) variant "design_$order" "SKEW_A: 1;=>SKEW_A: 2;" "SKEW_B: 2;=>SKEW_B: 1;" \
                     || { status=1; continue; } ;;
    esac
    verify "design_$order"
    result=$?
    if [ $result -eq 0 ] && grep -q "No error found" "$work/design_$order.txt" \
            && ! grep -q "not hit" "$work/design_$order.txt"; then
        echo "PASS design_$order"
    else
        echo "FAIL design_$order (exit $result, see build/model/design_$order.txt)"
        status=1
    fi
done

# A broken variant must fail, with a completed run and the expected properties
expect_failure() {
    name=$1
    result=$2
    shift 2
    if [ "$result" -eq 124 ] || [ "$result" -eq 2 ] || ! grep -q "error(s) found" "$work/$name.txt"; then
        echo "FAIL $name did not complete (exit $result)"
        status=1
        return
    fi
    for message in "$@"; do
        if ! grep -q "Assertion failed: .*$message" "$work/$name.txt"; then
            echo "FAIL $name never violated '$message'"
            status=1
            return
        fi
    done
    echo "PASS $name fails as expected"
}

if variant event_rule "SWITCH_RULE: 0;=>SWITCH_RULE: 1;"; then
    verify event_rule --max-errors 1000000 --counterexample-trace off
    expect_failure event_rule $? \
        "switch to plane B while unaligned" \
        "no switch to the cleared plane B while A is failed" \
        "selected plane unhealthy while the other is healthy"
else
    status=1
fi

if variant marker_dropped "MARKER_WRITTEN: true;=>MARKER_WRITTEN: false;"; then
    verify marker_dropped
    expect_failure marker_dropped $? \
        "cell lost while the selected plane stayed aligned"
else
    status=1
fi

exit $status
