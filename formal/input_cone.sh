#!/bin/bash
# Input cone check of the pending-tag proof
#
# The proof of mutant 16 takes the inputs of port 0's pending-tag unit as changing only after
# rising clock edges. This check reads the whole RTL and traces those inputs back through logic
# to the first storage elements and ports. It passes when every storage element there is a
# rising-edge flop, no latch or kit cell lies in the cone, and the only port reached is the test
# mode, which functional mode holds at 0. The trace stops at every flop's data, clock, enable and
# reset pins, so the core reset counts through its synchronizer's flops.
# Usage: input_cone.sh WORKDIR WIRE... (wires of the flat RTL, without brackets)
set -euo pipefail
work=$1; shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
rtl=$(sed "s|^|$root/|" "$root/rtl/files.f" | tr '\n' ' ')
wires=$(printf 'w:%s ' "$@")
flops='t:$dff t:$sdff t:$dffe t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre %u %u %u %u %u %u %u %u %u %u'
stop='-$dff[D,CLK,EN,SRST]:-$sdff[D,CLK,SRST]:-$dffe[D,CLK,EN]:-$sdffe[D,CLK,EN,SRST]:-$sdffce[D,CLK,EN,SRST]:-$adff[D,CLK,ARST]:-$adffe[D,CLK,EN,ARST]:-$aldff[D,CLK,AD,ALOAD]:-$aldffe[D,CLK,EN,AD,ALOAD]:-$dffsr[D,CLK,SET,CLR]:-$dffsre[D,CLK,EN,SET,CLR]'
cat > "$work/cone.ys" <<YS
read_slang --top xdec $rtl $root/formal/blackboxes.sv
proc
opt_clean
select -set inputs $wires
select -assert-count $# @inputs
select -set cone @inputs %ci*:$stop
select -set storage @cone $flops %i
tee -q -o $work/storage.txt select -list @storage
tee -q -o $work/negedge.txt select -list @storage r:CLK_POLARITY=0 %i
tee -q -o $work/latches.txt select -list @cone t:\$dlatch t:\$adlatch t:\$dlatchsr %u %u %i
tee -q -o $work/kit.txt select -list @cone t:*_ASAP7_75t_* %i
tee -q -o $work/ports.txt select -list @cone i:* %i
YS
yosys -q -l "$work/cone.log" "$work/cone.ys" > /dev/null
storage=$(grep -c . "$work/storage.txt" || true)
status=0
echo "input cone: $# inputs, $storage storage elements, ports reached: $(sed 's|^xdec/||' "$work/ports.txt" | tr '\n' ' ')"
if [ "$storage" = 0 ]; then echo "FAIL input cone: no storage element found"; status=1; fi
for kind in negedge latches kit; do
    if [ -s "$work/$kind.txt" ]; then
        echo "FAIL input cone: $kind in the cone: $(head -3 "$work/$kind.txt" | tr '\n' ' ')"; status=1
    fi
done
if grep -v -x -F 'xdec/scan_mode' "$work/ports.txt" > "$work/other_ports.txt"; then
    echo "FAIL input cone: other ports reach the inputs: $(head -5 "$work/other_ports.txt" | tr '\n' ' ')"; status=1
fi
[ $status = 0 ] && echo "PASS input cone: every storage element is a rising-edge flop"
exit $status
