import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one scan input rewired past the flop ahead of it.")
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# SCAN FLOP INSTANCES
# OpenROAD writes one instance a statement: the cell, the name, then .PIN(net) pairs up to ");".
instance = re.compile(r"^ (SDF[HL]\w+) (\\\S+ |\w+) \((.*?)\);", re.MULTILINE | re.DOTALL)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
flops = []
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    flops.append((match, pins))
driver = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}

# REWIRE
# The victim's SI moves from its predecessor's QN to the predecessor's own SI, so the predecessor
# drops out of the chain while the chain stays connected.
for match, pins in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
    ahead = driver.get(pins.get("SI"))
    if ahead is None or ahead[0] is match or ahead[1].get("SI") in (None, pins["QN"]):
        continue
    body = match.group(3).replace(f".SI({pins['SI']})", f".SI({ahead[1]['SI']})")
    start, end = match.span(3)
    open(args.out, "w").write(text[:start] + body + text[end:])
    print(f"scan_damage: SI of {match.group(2).strip()} now skips {ahead[0].group(2).strip()}")
    sys.exit(0)
sys.exit("scan_damage: no scan flop is driven directly by another")
