import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Pin activity of a time window, as SAIF for OpenSTA, from the net counts of a run")
parser.add_argument("--counts", required=True, help="folder of the counters' files")
parser.add_argument("--nets", required=True, help="each module's counted nets, from power_instrument.py")
parser.add_argument("--netlist", nargs="+", required=True, help="the netlists before instrumentation")
parser.add_argument("--top", required=True)
parser.add_argument("--prefix", required=True, help="hierarchical name of the top in the run, such as power_trace.bench.dut")
parser.add_argument("--scope", required=True, help="SAIF instance path of the top, with / between names")
parser.add_argument("--window", nargs=2, required=True, metavar=("FROM", "TO"), help="snapshot labels, or start for time zero")
parser.add_argument("--period", type=float, default=1.2, help="largest offset between the counters' snapshots in ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_activity: {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


# NETLISTS
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
declaration = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
modules = {}
ports = {}
for path in map(Path, args.netlist):
    if not path.is_file():
        fail(f"no netlist {path}")
    for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", path.read_text(), re.MULTILINE | re.DOTALL):
        ports[module.group(1)] = [f"{name}[{bit}]" if high else name
                                  for high, low, name in declaration.findall(module.group(2))
                                  for bit in (range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [0])]
        cells = []
        for kind, name, pins in statement.findall(module.group(2)):
            if kind not in ("input", "output", "inout", "wire", "assign"):
                cells.append((kind, plain(name), [(pin, plain(net)) for pin, net in connection.findall(pins) if net]))
        modules[module.group(1)] = cells
nets = json.loads(Path(args.nets).read_text())
if args.top not in modules or args.top not in nets:
    fail(f"no module {args.top}")


# COUNTS
# A counter file holds snapshots, each with the toggles and the time high in ns of every net up to then.
def read_snapshot(path, label):
    lines = iter(path.open())
    header = dict(next(lines).split(None, 1) for _ in range(3))
    width = int(header["nets"])
    if label == "start":
        return header, 0.0, [(0, 0.0)] * width
    for line in lines:
        if line.startswith("snapshot ") and line.split()[1] == label:
            rows = [next(lines).split() for _ in range(width)]
            return header, float(line.split()[2]), [(int(toggles), float(high)) for toggles, high in rows]
    fail(f"{path} has no snapshot {label}")


# Counters take a snapshot at their first sample at or after the asked time, so the windows of the top
# and of the tiles may differ by part of a clock period. The top's window gives the duration.
scopes = {}
windows = {}
files = sorted(Path(args.counts).glob("*.txt"))
if not files:
    fail(f"no counter files in {args.counts}")
for path in files:
    header, start, early = read_snapshot(path, args.window[0])
    _, end, late = read_snapshot(path, args.window[1])
    module = header["module"].strip()
    instance = header["instance"].strip()
    # The name is that of the counter's initial block. A hierarchical build adds the module's own name
    # below its instance.
    if not instance.startswith(args.prefix + ".") or ".power_activity" not in instance:
        fail(f"{path}: instance {instance} lies outside {args.prefix}")
    scope = instance[len(args.prefix):instance.rindex(".power_activity")].removesuffix(f".{module}")
    scope = plain(scope.removeprefix("."))
    if len(late) != len(nets[module]):
        fail(f"{path}: {len(late)} nets counted, {len(nets[module])} in the netlist of {module}")
    windows[scope] = (start, end)
    scopes[scope] = (module, {net: (after[0] - before[0], after[1] - before[1])
                              for net, before, after in zip(nets[module], early, late)})
if "" not in scopes:
    fail(f"no counter of {args.top} in {args.counts}")
start, end = windows[""]
length = end - start
if length <= 0:
    fail(f"the window {args.window[0]} to {args.window[1]} is empty")
for scope, (first, last) in windows.items():
    if abs(first - start) > args.period or abs(last - end) > args.period:
        fail(f"{scope} counts from {first:.3f} to {last:.3f} ns, the top from {start:.3f} to {end:.3f} ns")

# SAIF
# Every standard-cell pin takes the activity of its net. Durations are in picoseconds.
duration = round(length * 1000)


def entry(counts):
    toggles, high = counts
    high = min(duration, max(0, round(high * 1000)))
    return f"(T0 {duration - high}) (T1 {high}) (TC {toggles})"


pins = 0
with open(args.out, "w") as out:
    out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n')
    for depth, name in enumerate(args.scope.split("/")):
        out.write(" " * depth + f"(INSTANCE {name}\n")
    depth = len(args.scope.split("/"))
    module, counts = scopes[""]
    top_ports = [port for port in ports[args.top] if port in counts]
    out.write(" " * depth + "(NET " + " ".join(f"({port} {entry(counts[port])})" for port in top_ports) + ")\n")
    for scope in sorted(scopes, key=len):
        module, counts = scopes[scope]
        pad = " " * depth
        if scope:
            out.write(f"{pad}(INSTANCE {scope}\n")
            pad += " "
        for kind, name, connections in modules[module]:
            if "_ASAP7_75t_" not in kind:
                continue
            entries = [f"({pin} {entry(counts[net])})" for pin, net in connections if net in counts]
            pins += len(entries)
            out.write(f"{pad}(INSTANCE {name} (NET {' '.join(entries)}))\n")
        if scope:
            out.write(f"{pad[:-1]})\n")
    for depth in reversed(range(depth)):
        out.write(" " * depth + ")\n")
    out.write(")\n")

print(f"power_activity: {args.window[0]} to {args.window[1]}, {length:.1f} ns, {len(scopes)} instances, "
      f"{pins} pins, in {args.out}")
