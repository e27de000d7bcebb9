#!/bin/bash
set -u

lef=${1:-build/flow/handoff_views/ldpc_decoder.lef}
liberty=${2:-build/flow/final/ldpc_decoder_ss_100C_1v60_aged.lib}
reports=${3:-build/flow/reports}
manifest=${4:-build/handoff/MANIFEST.txt}
slow=${SLOW_CORNER:-ss_100C_1v60_aged}
corners="$slow ${TYPICAL_CORNER:-tt_025C_1v80} ${FAST_CORNER:-ff_n40C_1v95}"
work=build/checks/integration_tables_fault
rm -rf $work
mkdir -p $work/reports $work/abstract
passed=0

fail() {
    echo "$1"
    echo "integration_tables_fault: $passed passed, 1 failed"
    exit 1
}

tables() {
    python3 scripts/integration_tables.py --lef $1 --liberty $2 --sdc constraints/func.sdc \
        --clock-check flow/check_clock_tree.tcl --clock-reports $3 --corners $corners "${@:4}"
}

# The script must stop with the expected message and leave no tables behind.
expect_failure() {
    local name=$1 expected=$2
    shift 2
    if tables "$@" --output $work/$name.rst > $work/$name.log 2>&1; then
        fail "integration_tables accepted $name, see $work/$name.rst"
    fi
    [ -e $work/$name.rst ] && fail "integration_tables wrote tables for $name"
    grep -qF "$expected" $work/$name.log || { cat $work/$name.log; fail "$name: the message does not say: $expected"; }
    echo "$name: $(cat $work/$name.log)"
    passed=$((passed + 1))
}

# CLEAN INPUTS
tables $lef $liberty $reports --manifest $manifest --output $work/clean.rst > $work/clean.log 2>&1 \
    || { cat $work/clean.log; fail "integration_tables fails on the clean inputs"; }
passed=$((passed + 1))

# DAMAGED COPIES
# Each damaged copy is read without the manifest, whose checksums would stop the script first.
source="--run fault --commit $(git rev-parse HEAD)"
cp $reports/clock_tree_*.txt $work/reports/

python3 tests/integration_tables/damage.py liberty $liberty $work/damaged.lib > $work/damage_liberty.log 2>&1 \
    || { cat $work/damage_liberty.log; fail "could not damage $liberty"; }
port=$(sed -n 's/^damaged model: timing groups of input \(.*\) removed$/\1/p' $work/damage_liberty.log)
[ -n "$port" ] || fail "the damaged port is not named in $work/damage_liberty.log"
expect_failure timing_group_removed "input $port has a load of" $lef $work/damaged.lib $reports $source

# The truncated copy keeps the abstract's name, so that the manifest's check finds its entry.
truncated=$work/abstract/$(basename $lef)
python3 tests/integration_tables/damage.py lef $lef $truncated > $work/damage_lef.log 2>&1 \
    || { cat $work/damage_lef.log; fail "could not damage $lef"; }
expect_failure truncated_abstract "ends inside a port section" $truncated $liberty $reports $source
expect_failure abstract_not_delivered "differs from the hand-off's copy" $truncated $liberty $reports --manifest $manifest

python3 tests/integration_tables/damage.py report $reports/clock_tree_$slow.txt $work/reports/clock_tree_$slow.txt \
    > $work/damage_report.log 2>&1 || { cat $work/damage_report.log; fail "could not damage the $slow clock report"; }
expect_failure offset_removed "has no dec_clk insertion offset line" $lef $liberty $work/reports $source

expect_failure model_missing "missing timing model" $lef $work/absent.lib $reports $source

echo "integration_tables_fault: $passed passed, 0 failed"
