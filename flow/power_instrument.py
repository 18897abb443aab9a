import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Netlists with an activity counter on every net of each module")
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--out-dir", required=True)
parser.add_argument("--nets", required=True, help="JSON file of each module's counted nets, in counter order")
args = parser.parse_args()

statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
clock_ports = ("clk", "reg_clk")

nets_by_module = {}
for path in map(Path, args.netlist):
    if not path.is_file():
        sys.exit(f"power_instrument: no netlist {path}")
    text = path.read_text()
    pieces = []
    position = 0
    defined = []
    for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, body = module.groups()
        nets = {}
        for kind, _, pins in statement.findall(body):
            if kind in ("input", "output", "inout", "wire", "assign"):
                continue
            for _, net in connection.findall(pins):
                if net:
                    nets.setdefault(net.strip(), None)
        if not nets:
            sys.exit(f"power_instrument: {name} in {path} connects no nets")
        clocks = [port for port in clock_ports if re.search(rf"^\s*input\s+{port};", body, re.MULTILINE)]
        if not clocks:
            sys.exit(f"power_instrument: {name} has no clock input")

        # Escaped names keep the space that ends them.
        ordered = list(nets)
        defined.append(name)
        nets_by_module[name] = [net.lstrip("\\") for net in ordered]
        counter = (f"  power_activity_counter #(.WIDTH({len(ordered)}), .CLOCKS({len(clocks)}), .MODULE(\"{name}\"))"
                   f" power_activity (\n    .clocks({{{', '.join(clocks)}}}),\n    .nets({{"
                   + ",\n      ".join(f"{net} " if net.startswith("\\") else net for net in reversed(ordered)) + "}));\n")
        end = module.end() - len("endmodule")
        pieces += [text[position:end], counter]
        position = end
    pieces.append(text[position:])
    target = Path(args.out_dir) / path.name
    target.write_text("".join(pieces))
    print(f"power_instrument: {target} with counters on " +
          ", ".join(f"{len(nets_by_module[name])} nets of {name}" for name in defined))

Path(args.nets).write_text(json.dumps(nets_by_module))
