#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# OpenSTA 3.1.0 takes the clock gate's CLK to GCLK arcs out of the timing graph when its test enable is
# held at 1 (report_disabled_edges: CLK GCLK constant SE=1), so under the shift mode's case analysis every
# register behind a clock gate is unclocked. The falling arc's condition (ENA) + (!ENA * SE) is true in
# both modes of use, so the copy written here leaves it out.
CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
CELL = re.compile(r"^\s*cell \((\S+)\)")
PIN = re.compile(r"^\s*pin \((\S+)\)")


def unconditioned(text):
    """The library text without the condition on each clock gate's falling CLK to GCLK arc, and the
    number of gates and of conditions taken out."""
    lines = text.splitlines(keepends=True)
    kept = []
    cell = ""
    pin = ""
    arc = []
    gates = 0
    removed = 0
    for line in lines:
        found = CELL.match(line)
        if found:
            cell = found.group(1)
            pin = ""
            if cell.startswith("ICG"):
                gates += 1
        found = PIN.match(line)
        if found:
            pin = found.group(1)
        if re.match(r"^\s*timing \(\) \{", line):
            arc = []
        arc.append(line)
        if (cell.startswith("ICG") and pin == "GCLK" and CONDITION.match(line)
                and any("timing_type : combinational_fall;" in earlier for earlier in arc)
                and any('related_pin : "CLK";' in earlier for earlier in arc)):
            removed += 1
            continue
        kept.append(line)
    return "".join(kept), gates, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("libraries", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for library in args.libraries:
        if not library.is_file():
            print(f"sta_liberty: FAIL {library} does not exist")
            failed = True
            continue
        text, gates, removed = unconditioned(library.read_text())
        if gates == 0 or removed != gates:
            print(f"sta_liberty: FAIL {library.name}: {gates} clock gates, {removed} falling CLK to GCLK conditions")
            failed = True
            continue
        (args.out / library.name).write_text(text)
        print(f"sta_liberty: {library.name}: condition taken off {removed} clock gates")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
