#!/bin/bash
set -u

final=${FINAL_DIR:-build/flow/final}
design=${DESIGN:-ldpc_decoder}
work=build/checks/clock_tree_fault
mkdir -p $work/final

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

[ -f $final/$design.odb ] || fail "missing design $final/$design.odb"

# TRUNK REPORT ON DAMAGED COPIES
# The second copy damages a net that feeds only clock gates, which must count as a trunk net.
for mode in trunk gate_feed; do
    openroad -python -no_init -exit tests/clock_tree/damage.py $final/$design.odb $work/$mode.odb $mode \
        > $work/${mode}_damage.log 2>&1 || fail "could not damage a $mode net, see $work/${mode}_damage.log"
    net=$(sed -n 's/^damaged trunk net //p' $work/${mode}_damage.log)
    openroad -python -no_init -exit flow/check_clock_trunks.py $work/$mode.odb $work/${mode}_trunks.txt > $work/${mode}_trunks.log 2>&1 \
        && fail "check_clock_trunks passed a $mode net on met2 without its rule, see $work/${mode}_trunks.log"
    # The report lists each net's problems under it; the log shows only the first few.
    grep -A3 "^trunk $net " $work/${mode}_trunks.txt | grep -q "has no non-default rule" \
        || fail "the missing rule on $net was not reported, see $work/${mode}_trunks.txt"
    grep -A3 "^trunk $net " $work/${mode}_trunks.txt | grep -q "met2 segment 200\.[0-9]* um long" \
        || fail "the met2 segment on $net was not reported, see $work/${mode}_trunks.txt"
    echo "trunk report ($mode): $net fails as expected"
done

# CONNECTIVITY COUNT ON A DAMAGED COPY
# The flow runs the count between stages (--opens-only); the full report must show the open too.
openroad -python -no_init -exit tests/clock_tree/damage.py $final/$design.odb $work/open.odb open \
    > $work/open_damage.log 2>&1 || fail "could not open a trunk net, see $work/open_damage.log"
net=$(sed -n 's/^damaged trunk net \([^:]*\):.*/\1/p' $work/open_damage.log)
[ -n "$net" ] || fail "the damaged net is not named in $work/open_damage.log"
for args in --opens-only ""; do
    openroad -python -no_init -exit flow/check_clock_trunks.py $args $work/open.odb $work/open_trunks.txt > $work/open_trunks.log 2>&1 \
        && fail "check_clock_trunks $args passed the open net $net, see $work/open_trunks.log"
    grep -A3 "^trunk $net " $work/open_trunks.txt | grep -q "open: its [0-9]* pins lie in 2 separate pieces" \
        || fail "the open on $net was not reported by check_clock_trunks $args, see $work/open_trunks.txt"
done
echo "connectivity count: $net fails as expected"

# SKEW CHECK ON A DAMAGED COPY
# The damaged database keeps its net names, so the clean extraction still applies to it.
openroad -python -no_init -exit tests/clock_tree/damage.py $final/$design.odb $work/final/$design.odb skew \
    > $work/skew_damage.log 2>&1 || fail "could not damage a leaf driver, see $work/skew_damage.log"
ln -sf $(realpath $final/${design}_${SLOW_CORNER}.spef) $work/final/
FINAL_DIR=$work/final CHECK_REPORT_DIR=$work CHECK_CORNER=$SLOW_CORNER openroad -exit -no_init -threads ${FLOW_THREADS:-4} flow/check_clock_tree.tcl \
    > $work/skew.log 2>&1 && fail "check_clock_tree passed a slowed leaf driver, see $work/skew.log"
grep -q "^FAIL dec_clk skew" $work/clock_tree_$SLOW_CORNER.txt \
    || fail "the skew of dec_clk was not reported, see $work/skew.log"
grep "^FAIL" $work/clock_tree_$SLOW_CORNER.txt
echo "PASS"
