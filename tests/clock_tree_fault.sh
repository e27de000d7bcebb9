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

# TRUNK REPORT ON A DAMAGED COPY
openroad -python -no_init -exit tests/clock_tree/damage.py $final/$design.odb $work/trunk.odb trunk \
    > $work/trunk_damage.log 2>&1 || fail "could not damage a trunk net, see $work/trunk_damage.log"
net=$(sed -n 's/^damaged trunk net //p' $work/trunk_damage.log)
openroad -python -no_init -exit flow/check_clock_trunks.py $work/trunk.odb $work/trunks.txt > $work/trunks.log 2>&1 \
    && fail "check_clock_trunks passed a trunk net on met2 without its rule, see $work/trunks.log"
grep -q "$net: has no non-default rule" $work/trunks.log \
    || fail "the missing rule on $net was not reported, see $work/trunks.log"
grep -q "$net: met2 segment 200.00 um long" $work/trunks.log \
    || fail "the met2 segment on $net was not reported, see $work/trunks.log"
echo "trunk report: $net fails as expected"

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
