#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_out_gate.py
# Partition scan_out gating by scan_en
# ----------------------------------------------------------------------
"""Run with openroad -python. Each scan_out port of the partition must be
driven, through buffers only, by an AND whose inputs come from a lockup
latch and from the scan_en port. The top's constraints hold these pins
low outside shift on the strength of this structure."""
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--chains", type=int, default=8)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
BUFFER = re.compile(r"^(BUF|HB)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net):
    """The first driver behind buffers: a port name or an instance."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return inst
        net = inst.findITerm("A").getNet()
    return None


failures = 0
for chain in range(args.chains):
    name = f"scan_out[{chain}]"
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        print(f"FAIL {name}: no port or no net")
        failures += 1
        continue
    gate = source(port.getNet())
    if gate is None or isinstance(gate, str) or not gate.getMaster().getName().startswith("AND2"):
        print(f"FAIL {name}: not driven by an AND2 through buffers ({gate if isinstance(gate, str) else gate and gate.getMaster().getName()})")
        failures += 1
        continue
    inputs = [source(gate.findITerm(pin).getNet()) for pin in ("A", "B")]
    enables = [item for item in inputs if item == "scan_en"]
    latches = [item for item in inputs if not isinstance(item, str) and item is not None
               and item.getMaster().getName().startswith("DLL")]
    if len(enables) != 1 or len(latches) != 1:
        print(f"FAIL {name}: {gate.getName()} inputs are not one lockup latch and scan_en")
        failures += 1
        continue
    print(f"ok   {name}: {gate.getName()} = {latches[0].getName()} AND scan_en")

print(f"check_out_gate: {args.chains - failures} of {args.chains} scan outputs gated")
sys.exit(1 if failures else 0)
