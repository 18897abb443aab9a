#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["kind"], row["instance"], row["pin"])
            slacks[key] = {
                "direction": row["direction"],
                "setup": float(row["setup_ps"]) if row["setup_ps"] else None,
                "hold": float(row["hold_ps"]) if row["hold_ps"] else None,
            }
    return slacks


def compare(flat, model, kind, limit):
    """Rows of (difference, instance, pin, check, flat slack, model slack) and the count of items timed
    in one view only."""
    rows = []
    one_sided = []
    untimed = 0
    for key, flat_pin in flat.items():
        if key[0] != kind:
            continue
        model_pin = model.get(key)
        for check in ("setup", "hold"):
            flat_slack = flat_pin[check]
            model_slack = model_pin[check] if model_pin else None
            if flat_slack is None and model_slack is None:
                untimed += 1
            elif flat_slack is None or model_slack is None:
                one_sided.append((key[1], key[2], check, flat_slack, model_slack))
            else:
                rows.append((model_slack - flat_slack, key[1], key[2], check, flat_slack, model_slack))
    missing = [key for key in model if key[0] == kind and key not in flat]
    return rows, one_sided, untimed, missing


def describe(value):
    return "none" if value is None else f"{value:.1f}"


def comparison_section(lines, failures, mode, corner, title, rows, one_sided, untimed, missing, limit, table):
    lines.append(f"  {title}")
    if not rows and not one_sided:
        lines.append("    nothing to compare")
        failures.append(f"{mode} {title} at {corner}: nothing to compare")
        return
    for check in ("setup", "hold"):
        values = [row[0] for row in rows if row[3] == check]
        if values:
            worst = max(values, key=abs)
            mean = sum(values) / len(values)
            over = sum(1 for value in values if abs(value) > limit)
            lines.append(f"    {check:5s} {len(values):5d} items, model - flat: mean {mean:+6.1f} ps, "
                         f"worst {worst:+6.1f} ps, {over} beyond {limit:g} ps")
            if over:
                failures.append(f"{mode} {title} at {corner}: {over} {check} slacks differ by more than {limit:g} ps "
                                f"(worst {worst:+.1f})")
    lines.append(f"    untimed in both views: {untimed}, timed in one view only: {len(one_sided)}")
    for instance, pin, check, flat_slack, model_slack in one_sided[:5]:
        name = f"{instance}/{pin}" if instance else pin
        lines.append(f"      {name} {check}: flat {describe(flat_slack)}, model {describe(model_slack)}")
    if one_sided:
        failures.append(f"{mode} {title} at {corner}: {len(one_sided)} items timed in one view only")
    if missing:
        first = "/".join(part for part in missing[0][1:] if part)
        lines.append(f"    pins of the model view missing flat: {len(missing)}, first {first}")
        failures.append(f"{mode} {title} at {corner}: {len(missing)} pins missing from the flat view")
    worst_rows = sorted(rows, key=lambda row: -abs(row[0]))[:8]
    if worst_rows:
        lines.append(f"    {'pin':62s} {'check':5s} {'flat':>8s} {'model':>8s} {'diff':>7s}")
        for difference, instance, pin, check, flat_slack, model_slack in worst_rows:
            name = f"{instance}/{pin}" if instance else pin
            lines.append(f"    {name:62s} {check:5s} {flat_slack:8.1f} {model_slack:8.1f} {difference:+7.1f}")
    for difference, instance, pin, check, flat_slack, model_slack in rows:
        table.append([corner, title, instance, pin, check, f"{flat_slack:.1f}", f"{model_slack:.1f}",
                      f"{difference:.1f}"])


MODE_TITLES = {"func": "functional mode", "shift": "scan shift mode"}

# Interface items that a mode must time in both views. The scan paths are switched off by scan_en in the
# functional mode, so only the shift mode can show that the views' scan arcs match flat timing.
REQUIRED_TIMED = {
    "func": (),
    "shift": (("tile", "scan_in"), ("tile", "scan_out"), ("port", "scan_in["), ("port", "scan_out[")),
}


def required_timed(lines, failures, corner, mode, flat, models):
    """Fails each required item that is untimed in the flat view or in a model view at hand."""
    for kind, prefix in REQUIRED_TIMED[mode]:
        label = prefix.rstrip("[") + "*"
        keys = [key for key in flat if key[0] == kind and key[2].startswith(prefix)]
        if not keys:
            failures.append(f"{mode} {corner}: no {kind} item {label} to time")
            lines.append(f"  {kind} {label}: none found")
            continue
        missing = []
        for key in keys:
            views = [flat] + [model for model in models if model is not None and model_has(model, kind)]
            for view in views:
                item = view.get(key)
                if item is None or item["setup"] is None or item["hold"] is None:
                    missing.append(key)
                    break
        lines.append(f"  {kind} {label}: {len(keys)} items, {len(missing)} not timed for setup and hold in every view")
        if missing:
            first = "/".join(part for part in missing[0][1:] if part)
            failures.append(f"{mode} {corner}: {len(missing)} {kind} items {label} untimed, first {first}")


def model_has(model, kind):
    return any(key[0] == kind for key in model)


def unclocked_pins(failures, mode, view, corner, text):
    """Fails a timing report with register clock pins that no clock reaches, or without the count."""
    found = re.search(r"register clock pins without a clock: (\d+)", text)
    if not found:
        failures.append(f"{mode} {view} {corner}: no count of unclocked register clock pins")
    elif int(found.group(1)) > 0:
        failures.append(f"{mode} {view} {corner}: {found.group(1)} register clock pins without a clock")


def check_mode(directory, mode, args, lines, failures, table):
    title = MODE_TITLES[mode]

    # RUNS THAT STOPPED
    stopped = []
    for log in sorted(directory.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if re.match(r"^flat_timing \w+: FAIL", line):
                stopped.append(f"{mode}/{log.name}: {line}")
                failures.append(f"{mode} " + line.removeprefix("flat_timing "))
    if stopped:
        lines.extend(stopped)
        lines.append("")

    # FLAT TIMING
    lines.append(f"Flat timing, {title}, one extraction at every corner")
    for corner in args.corners:
        report = directory / f"flat_{corner}.rpt"
        if not report.exists():
            failures.append(f"{mode}: no flat timing report at {corner}")
            lines.append(f"  {corner}: no report")
            continue
        text = report.read_text()
        lines.extend("  " + line for line in text.strip().splitlines()[1:])
        lines.append("")
        unannotated = re.search(r"drivers with loads and no parasitics: (\d+)", text)
        if not unannotated or int(unannotated.group(1)) > 0:
            failures.append(f"{mode} flat {corner}: loaded drivers without parasitics")
        unclocked_pins(failures, mode, "flat", corner, text)
        for check in ("setup", "hold"):
            found = re.search(rf"^{check}\s+{corner}\s+WNS\s+(\S+) ps", text, re.M)
            if not found:
                failures.append(f"{mode} flat {corner}: no {check} slack")
            elif float(found.group(1)) < 0:
                failures.append(f"{mode} flat {corner}: {check} WNS {float(found.group(1)):.1f} ps")

    # HIERARCHICAL TIMING
    lines.append(f"Top with the tile's Liberty views, {title}")
    for corner in args.corners:
        report = directory / f"tile_model_{corner}.rpt"
        if report.exists():
            text = report.read_text()
            lines.extend("  " + line for line in text.strip().splitlines()[1:])
            lines.append("")
            unclocked_pins(failures, mode, "tile model", corner, text)
        else:
            lines.append(f"  {corner}: no report")
            failures.append(f"{mode} tile model {corner}: no timing report")

    # MODELS AGAINST FLAT
    lines.append(f"Models against flat timing, {title}, port delays from the clock edge, limit {args.limit:g} ps")
    for corner in args.corners:
        lines.append(f"{corner}:")
        flat_file = directory / f"compare_flat_{corner}.csv"
        if not flat_file.exists():
            failures.append(f"{mode}: no flat comparison data at {corner}")
            lines.append("  no flat comparison data")
            continue
        flat = read_slacks(flat_file)
        rows_before = len(table)

        tile_model = None
        tile_file = directory / f"compare_tile_model_{corner}.csv"
        if tile_file.exists():
            tile_model = read_slacks(tile_file)
            result = compare(flat, tile_model, "tile", args.limit)
            comparison_section(lines, failures, mode, corner, "tile pins", *result, args.limit, table)
        else:
            failures.append(f"{mode}: no tile model data at {corner}")
            lines.append("  tile pins: no tile model data")

        top_model = None
        top_file = directory / f"compare_top_model_{corner}.csv"
        if top_file.exists():
            top_model = read_slacks(top_file)
            result = compare(flat, top_model, "port", args.limit)
            comparison_section(lines, failures, mode, corner, "top ports", *result, args.limit, table)
        elif args.top_views == "skip":
            lines.append("  top ports: not compared, the top's views were left out on request")
        else:
            failures.append(f"{mode}: no top model data at {corner}")
            lines.append("  top ports: no top model data")
        required_timed(lines, failures, corner, mode, flat, [tile_model, top_model])
        for row in table[rows_before:]:
            row.insert(0, mode)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="holds one folder of runs for each mode")
    parser.add_argument("--modes", nargs="+", default=list(MODE_TITLES), choices=list(MODE_TITLES))
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--top-views", choices=("required", "skip"), default="required")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = []
    failures = []
    table = []
    for mode in args.modes:
        directory = args.dir / mode
        if not directory.is_dir():
            failures.append(f"{mode}: no runs in {directory}")
            lines.append(f"{mode}: no runs in {directory}")
            continue
        check_mode(directory, mode, args, lines, failures, table)
        lines.append("")

    with open(args.dir / "interface.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "group", "instance", "pin", "check", "flat_ps", "model_ps",
                         "model_minus_flat_ps"])
        writer.writerows(table)

    modes = " and ".join(args.modes)
    if failures:
        lines.append("Failures:")
        lines.extend(f"  {failure}" for failure in failures)
        lines.append(f"flat_timing: FAIL ({modes}) " + "; ".join(failures[:6])
                     + (f"; {len(failures) - 6} more" if len(failures) > 6 else ""))
    else:
        lines.append(f"flat_timing: PASS ({modes})" + (", top views not compared" if args.top_views == "skip" else ""))
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
