"""Open the top's abstract on the layers that carry only its supply straps.

write_abstract_lef -bloat_occupied_layers blocks every layer that holds a shape over the whole macro.
The top routes its signals on M2 to M7, and M8 and M9 carry only the VDD and VSS straps, which the
abstract already lists as the supply pins' shapes. This script checks that from the routed DEF and then
takes the whole-macro blockages of those layers out of the abstract, so that the chip's router may use
the tracks between the straps and sees the straps themselves as the pins' metal.

It stops, and writes nothing, when a signal net has a wire or a via on one of the layers, when a
special net on them is not a supply, when the abstract has no single blockage on a layer, or when the
supply pins have no shape there.

    python3 flow/lef_open_layers.py --def final.def --lef written.lef --layers M8 M9 --out open.lef
"""

import argparse
import re
import sys


def fail(message):
    print(f"lef_open_layers: FAIL {message}")
    sys.exit(1)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        fail(f"the DEF has no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        fail(f"the DEF's {name} section has no end")
    return lines[start + 1:end]


def via_layers(lines):
    """Layers of each via that the DEF defines, and of the technology's VIAxy vias by their name."""
    layers = {}
    for line in section(lines, "VIAS") if any(re.match(r"^VIAS \d+ ;", l) for l in lines) else []:
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            continue
        named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if named:
            layers[match.group(1)] = set(named.groups())
        else:
            layers[match.group(1)] = set(re.findall(r"\+ RECT (\S+)", line))
        if not layers[match.group(1)]:
            fail(f"via {match.group(1)} names no layer")
    return layers


def tech_via_layers(name):
    match = re.match(r"^VIA(\d)(\d)$", name)
    if match:
        return {f"M{match.group(1)}", f"M{match.group(2)}"}
    if name == "VIA9Pad":
        return {"M9", "Pad"}
    return None


def check_def(path, opened):
    with open(path) as handle:
        lines = handle.read().splitlines()
    vias = via_layers(lines)

    # Signal nets: no wire and no via on an opened layer.
    net = None
    checked = 0
    for line in section(lines, "NETS"):
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            net = header.group(1)
            checked += 1
        for token in line.replace("(", " ").replace(")", " ").split():
            layers = {token} if token in opened else vias.get(token) or tech_via_layers(token) or set()
            if layers & opened:
                fail(f"signal net {net} has {token} on {' '.join(sorted(layers & opened))}")
    if checked == 0:
        fail("the DEF's NETS section lists no net")

    # Special nets: only supplies on an opened layer.
    net, use, on_layers = None, None, set()
    supplies = 0

    def close():
        nonlocal supplies
        if net is not None and on_layers:
            if use not in ("POWER", "GROUND"):
                fail(f"special net {net} ({use or 'no USE'}) has shapes on {' '.join(sorted(on_layers))}")
            supplies += 1

    for line in section(lines, "SPECIALNETS"):
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            close()
            net, use, on_layers = header.group(1), None, set()
        found = re.search(r"\+ USE (\S+)", line)
        if found:
            use = found.group(1)
        for token in line.replace("(", " ").replace(")", " ").split():
            layers = {token} if token in opened else vias.get(token) or tech_via_layers(token) or set()
            on_layers |= layers & opened
    close()
    return checked, supplies


def open_lef(path, opened):
    with open(path) as handle:
        lines = handle.read().splitlines()
    obs = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(obs) != 1:
        fail(f"the abstract has {len(obs)} OBS sections, not one")
    end = next((i for i in range(obs[0], len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        fail("the abstract's OBS section has no end")

    # Supply pins must hold shapes on every opened layer.
    pin_layers = set()
    current = None
    for line in lines[:obs[0]]:
        match = re.match(r"^\s*PIN (\S+)", line)
        if match:
            current = match.group(1)
        if current and re.match(r"^\s*USE (POWER|GROUND) ;", line):
            current = current + " supply"
        layer = re.match(r"^\s*LAYER (\S+) ;", line)
        if layer and current and current.endswith(" supply"):
            pin_layers.add(layer.group(1))
    missing = opened - pin_layers
    if missing:
        fail(f"the supply pins have no shape on {' '.join(sorted(missing))}")

    kept, removed = [], {}
    index = obs[0] + 1
    while index < end:
        layer = re.match(r"^\s*LAYER (\S+) ;", lines[index])
        if layer and layer.group(1) in opened:
            name = layer.group(1)
            index += 1
            count = 0
            while index < end and not re.match(r"^\s*LAYER ", lines[index]):
                count += 1
                index += 1
            if name in removed:
                fail(f"the abstract blocks {name} twice")
            removed[name] = count
            continue
        kept.append(lines[index])
        index += 1
    for name in sorted(opened):
        if removed.get(name) != 1:
            fail(f"the abstract blocks {name} with {removed.get(name, 0)} shapes, not one over the macro")
    return lines[:obs[0] + 1] + kept + lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    opened = set(args.layers)
    nets, supplies = check_def(args.def_path, opened)
    lines = open_lef(args.lef, opened)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lef_open_layers: {' '.join(sorted(opened))} opened; {nets} signal nets use none of them, "
          f"{supplies} supply nets have shapes there")


if __name__ == "__main__":
    main()
