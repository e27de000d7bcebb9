#!/bin/bash
set -u

netlist=${1:-build/flow/synth/ldpc_decoder.synth.v}
work=build/checks/peer_reset_fault
mkdir -p $work

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

# DAMAGED NETLIST
# The second stage of the hclk side's offline synchronizer takes the flag straight from the
# dec_clk register, as if the first stage had been left out.
[ -f "$netlist" ] || fail "missing netlist $netlist"
python3 - "$netlist" $work/damaged.v <<'PY' || fail "the netlist could not be damaged"
import re
import sys

text = open(sys.argv[1]).read()
cell = re.search(r"\\u_ahb_regs\.peer_down_reg  \(.*?\);", text, re.S)
if not cell or ".D(\\u_ahb_regs.u_peer_sync.stage1 )" not in cell.group(0):
    sys.exit("second synchronizer stage not found")
damaged = cell.group(0).replace(".D(\\u_ahb_regs.u_peer_sync.stage1 )", ".D(bridge_offline)")
open(sys.argv[2], "w").write(text.replace(cell.group(0), damaged))
PY

# CHECK ON THE DAMAGED COPY
SYNTH_NETLIST=$work/damaged.v CHECK_REPORT_DIR=$work/report openroad -exit -no_init scripts/peer_reset_paths.tcl \
    > $work/check.log 2>&1 && fail "peer_reset_paths passed a netlist with a synchronizer stage left out, see $work/check.log"
[ "$(tail -1 $work/check.log)" = "FAIL" ] || fail "peer_reset_paths did not end with FAIL, see $work/check.log"
grep "^FAIL" $work/report/peer_reset_paths.txt
grep -q "^FAIL decoder reset into the hclk domain: u_ahb_regs.peer_down_reg/D$" $work/report/peer_reset_paths.txt \
    || fail "the second synchronizer stage was not reported"
echo "PASS"
