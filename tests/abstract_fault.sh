#!/bin/bash
set -u

database=${1:-build/flow/final/ldpc_decoder.odb}
lef=${2:-build/flow/handoff_views/ldpc_decoder.lef}
work=build/checks/abstract_fault
mkdir -p $work

fail() {
    echo "$1"
    echo "check_abstract_fault: 0 passed, 1 failed"
    exit 1
}

[ -f $database ] || fail "missing database $database"
[ -f $lef ] || fail "missing abstract $lef"

# The clean abstract must pass, and the damaged copy must fail and name both faults
openroad -python -no_init -exit flow/check_abstract.py $database $lef > $work/clean.log 2>&1 \
    || { cat $work/clean.log; fail "check_abstract fails on the clean abstract $lef"; }
python3 tests/abstract/damage.py $lef $work/damaged.lef > $work/damage.log 2>&1 \
    || { cat $work/damage.log; fail "could not damage $lef"; }
pin=$(sed -n 's/.*, pin \(.*\) removed$/\1/p' $work/damage.log)
[ -n "$pin" ] || fail "the removed pin is not named in $work/damage.log"
if openroad -python -no_init -exit flow/check_abstract.py $database $work/damaged.lef > $work/damaged.log 2>&1; then
    fail "check_abstract passed an abstract with a met2 obstruction in the keep-out and pin $pin missing"
fi
for expected in "on met2 lies in the keep-out" "terminal $pin has no pin"; do
    grep -qF "$expected" $work/damaged.log || { cat $work/damaged.log; fail "the check did not report: $expected"; }
done
grep "^FAIL\|^    " $work/damaged.log
echo "check_abstract_fault: 1 passed, 0 failed"
