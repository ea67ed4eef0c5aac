#!/bin/sh
# Out-of-context place and route of the receive MAC, the transmit MAC and
# the FIFOs, each at its clock target. Exits non-zero if a run fails
# or a clock misses its target.
set -eu

cd "$(dirname "$0")/../../.."
out=build/port/ooc
mkdir -p $out
device="--85k --package CABGA381 --speed 8"
status=0

run() {
  name=$1
  unit=$2
  shift 2
  echo "$name"
  yosys -q -l $out/$name.yosys.log -p "read_slang $* --top $unit; synth_ecp5 -top $unit -json $out/$name.json"
  nextpnr-ecp5 $device --out-of-context --json $out/$name.json --pre-pack $out/$name.clocks.py \
    --placer heap --seed 1 --report $out/$name.report.json -l $out/$name.nextpnr.log 2>/dev/null || status=1
  python3 - $out/$name.nextpnr.log $out/$name.clocks.py <<'PY' || status=1
import re
import sys

log = open(sys.argv[1]).read()
targets = dict(re.findall(r'ctx.addClock\("(\w+)", ([\d.]+)\)', open(sys.argv[2]).read()))
found = {}
for clock, achieved, target in re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", log):
    found[clock] = (float(achieved), float(target))
ok = bool(targets)
for clock, target in targets.items():
    if clock not in found:
        print(f"{clock}: no Fmax line in the report")
        ok = False
        continue
    achieved, _ = found[clock]
    print(f"  {clock}: {achieved:.1f} MHz against {target} MHz {'met' if achieved >= float(target) else 'MISSED'}")
    ok = ok and achieved >= float(target)
sys.exit(0 if ok else 1)
PY
}

echo 'ctx.addClock("clk", 167)' > $out/rx_mac.clocks.py
run rx_mac rx_mac rtl/port/ethernet_crc_pkg.sv rtl/port/rx_mac.sv

echo 'ctx.addClock("clk", 167)' > $out/tx_mac.clocks.py
run tx_mac tx_mac rtl/port/ethernet_crc_pkg.sv rtl/port/tx_mac.sv

# the receive FIFO writes in rx_clk, the transmit FIFO reads in tx_clk
printf 'ctx.addClock("wr_clk", 167)\nctx.addClock("rd_clk", 133)\n' > $out/rx_fifo.clocks.py
run rx_fifo async_fifo rtl/common/async_fifo.sv

printf 'ctx.addClock("wr_clk", 133)\nctx.addClock("rd_clk", 167)\n' > $out/tx_fifo.clocks.py
run tx_fifo async_fifo rtl/common/async_fifo.sv

# the frame FIFO beside it, with the discard bit and the tenant
printf 'ctx.addClock("wr_clk", 133)\nctx.addClock("rd_clk", 167)\n' > $out/frame_fifo.clocks.py
run frame_fifo async_fifo -G WIDTH=11 -G DEPTH_BITS=6 -G DISTRIBUTED=1 rtl/common/async_fifo.sv

exit $status
