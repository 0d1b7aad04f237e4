#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
SETUP_HOLD_NS = 0.020
CAPACITANCE_SHARE = 0.02
# slew at a far pin also follows the net's resistance and the driver's own input slew
SLEW_SHARE = 0.05


def read_flow(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "parasitics" and len(fields) == 2:
            figures["parasitics"] = fields[1]
        elif fields[0] in ("setup", "hold") and len(fields) == 4:
            figures[fields[0]] = float(fields[1])
            figures[fields[0] + "_path"] = f"{fields[2]} to {fields[3]}"
        elif fields[0] == "capacitance" and len(fields) == 4:
            figures["capacitance"] = (fields[1], float(fields[2]) * 1000.0)
        elif fields[0] == "slew" and len(fields) == 4:
            figures["slew"] = (fields[1], float(fields[2]))
        else:
            raise SystemExit(f"{path}: unparsed line '{line}'")
    missing = {"parasitics", "setup", "hold", "capacitance", "slew"} - set(figures)
    if missing:
        raise SystemExit(f"{path}: no {', '.join(sorted(missing))}")
    return figures


def read_signoff(report, mode, corner):
    checks = report["checks"]
    figures = {}
    paths = {item["name"]: item["text"] for item in checks["slack"]["items"]}
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in checks["slack"]["figures"]:
            raise SystemExit(f"sign-off report: no figure {key}")
        figures[side] = checks["slack"]["figures"][key]["value"]
        # the figure is the least of the register and output items
        texts = [paths.get(f"{prefix}{side}/{mode}/{corner}", "") for prefix in ("", "output_")]
        found = [re.match(r"([-\d.e]+) ns \(at least 0\), (.+)$", text) for text in texts]
        found = [match for match in found if match]
        if not found:
            raise SystemExit(f"sign-off report: no {side}/{mode}/{corner} item")
        figures[side + "_path"] = min(found, key=lambda match: float(match[1]))[2]
    items = {item["name"]: item["text"] for item in checks["electrical"]["items"]}
    for kind, unit in (("capacitance", "fF"), ("slew", "ns")):
        text = items.get(f"{kind}/{mode}/{corner}")
        match = text and re.search(rf"worst (\S+) ([\d.]+) {unit}", text)
        if not match:
            raise SystemExit(f"sign-off report: no worst pin in {kind}/{mode}/{corner}")
        figures[kind] = (match[1], float(match[2]))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's MODE_CORNER.tsv files")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    report = json.loads(pathlib.Path(arguments.report).read_text())
    rows, failed = [], 0
    for mode in MODES:
        for short, corner in CORNERS.items():
            flow = read_flow(pathlib.Path(arguments.flow) / f"{mode}_{short}.tsv")
            signoff = read_signoff(report, mode, corner)
            for side in ("setup", "hold"):
                difference = flow[side] - signoff[side]
                good = abs(difference) <= SETUP_HOLD_NS
                failed += not good
                path = flow[side + "_path"]
                if path != signoff[side + "_path"]:
                    path += f" (sign-off: {signoff[side + '_path']})"
                rows.append((mode, short, side, f"{flow[side]:.3f} ns", f"{signoff[side]:.3f} ns",
                             f"{difference * 1000:+.0f} ps", path, good))
            for kind, unit, tolerance in (("capacitance", "fF", CAPACITANCE_SHARE), ("slew", "ns", SLEW_SHARE)):
                (flow_pin, flow_value), (signoff_pin, signoff_value) = flow[kind], signoff[kind]
                share = flow_value / signoff_value - 1.0
                good = abs(share) <= tolerance
                failed += not good
                pin = flow_pin if flow_pin == signoff_pin else f"{flow_pin} (sign-off: {signoff_pin})"
                digits = 2 if unit == "fF" else 4
                rows.append((mode, short, kind, f"{flow_value:.{digits}f} {unit}", f"{signoff_value:.{digits}f} {unit}",
                             f"{share * 100:+.1f}%", pin, good))

    lines = []
    for mode, short, item, flow_text, signoff_text, difference, pin, good in rows:
        verdict = "PASS" if good else "FAIL"
        lines.append(f"{verdict} {mode} {short} {item}: flow {flow_text}, sign-off {signoff_text}, {difference} {pin}".rstrip())
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"correlation: {failed} of {len(rows)} items outside {SETUP_HOLD_NS * 1000:.0f} ps, "
          f"{CAPACITANCE_SHARE * 100:.0f}% of capacitance or {SLEW_SHARE * 100:.0f}% of slew")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
