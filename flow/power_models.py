import argparse
import gzip
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Zero-delay simulation models of the ASAP7 cells, from their Liberty functions")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    sys.exit("power_models: unbalanced braces")


def groups(text, kind):
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w,\s]*?)\"?\s*\)\s*\{{", text):
        yield found.group(1), group_body(text, found.end() - 1)


def attribute(text, name):
    found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, re.MULTILINE)
    return found.group(1).strip() if found else None


def expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# CELLS
# Outputs are single assignments of their Liberty functions, so that a flattened netlist keeps one net for
# each pin. Clock gates have a state table, which is written by hand: the latch is open while CLK is low and
# holds ENA or SE through the high phase. Flops with a clear or preset are not used and get no model.
gate_model = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

models = {}
skipped = []
for name in args.liberty:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"power_models: no Liberty file {path}")
    text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
    for cell, body in groups(text, "cell"):
        if "clock_gating_integrated_cell" in body:
            models[cell] = gate_model.format(name=cell)
            continue
        pins = []
        for pin, pin_body in groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction in ("input", "output"):
                pins.append((pin, direction, attribute(pin_body, "function")))
        lines = []
        for kind, trigger, value in (("ff", "clocked_on", "next_state"), ("latch", "enable", "data_in")):
            for state, state_body in groups(body, kind):
                if attribute(state_body, "clear") or attribute(state_body, "preset"):
                    skipped.append(cell)
                    break
                variable, *inverse = [word.strip() for word in state.split(",")]
                edge = attribute(state_body, trigger)
                lines.append(f"  reg {variable};")
                if kind == "ff":
                    event = f"negedge {edge[1:]}" if edge.startswith("!") else f"posedge {edge}"
                    lines.append(f"  always @({event})\n    {variable} <= {expression(attribute(state_body, value))};")
                else:
                    lines.append(f"  always_latch\n    if ({expression(edge)})\n      {variable} = {expression(attribute(state_body, value))};")
                if inverse:
                    lines.append(f"  wire {inverse[0]} = ~{variable};")
        if cell in skipped:
            continue
        outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
        if any(function is None for _, function in outputs):
            continue
        ports = ", ".join(f"{direction} {pin}" for pin, direction, _ in pins)
        lines += [f"  assign {pin} = {expression(function)};" for pin, function in outputs]
        models[cell] = f"module {cell} ({ports});\n" + "\n".join(lines) + "\nendmodule\n"

for needed in ("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R"):
    if needed not in models:
        sys.exit(f"power_models: no model of {needed}")

header = "// Written by flow/power_models.py from the kit's Liberty files\n`timescale 1ns/1ps\n"
Path(args.out).write_text(header + "\n".join(models[cell] for cell in sorted(models)))
print(f"power_models: {len(models)} cells in {args.out}, {len(set(skipped))} with a clear or preset left out")
