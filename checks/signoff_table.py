#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys
import textwrap

RELATED = ["clk_ck", "clk_h", "clk_q"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]
CLASSES = ["register", "port", "scan", "reset"]
CLASS_NAMES = {"register": "register", "port": "port", "scan": "scan-data", "reset": "reset"}
SCAN_KEYS = ["cells", "SCD", "SCE", "SCD_timed", "SCE_timed", "SCD_below_margin", "hold_margin", "worst_hold",
             "buffers", "hold_buffers", "enable_buffers"]
SPARE_KEYS = ["left_out", "counted"]
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing", "create_generated_clock", "set_data_check")



# prose at 118 columns; tables, directives and comments as written
def wrap(lines):
    wrapped = []
    for line in lines:
        if len(line) > 118 and line[:1] not in (" ", ".", "*", "-"):
            wrapped += textwrap.wrap(line, 118, break_on_hyphens=False, break_long_words=False)
        else:
            wrapped.append(line)
    return wrapped

def read_corner(path):
    corner = {"paths": {}, "scan": {}, "spares": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("parasitics", "sdc", "liberty") and len(fields) == 2:
            corner[fields[0]] = fields[1]
        elif fields[0] == "path" and len(fields) in (6, 8) and fields[1] in RELATED and fields[2] in RELATED \
                and fields[3] in CHECKS and (fields[5] == "none") == (len(fields) == 6):
            corner["paths"][tuple(fields[1:5])] = fields[5:]
        elif fields[0] == "scan" and len(fields) == 3 and fields[1] in SCAN_KEYS:
            corner["scan"][fields[1]] = fields[2]
        elif fields[0] == "spares" and len(fields) == 3 and fields[1] in SPARE_KEYS and fields[2].isdigit():
            corner["spares"][fields[1]] = int(fields[2])
        else:
            raise SystemExit(f"{path}: unparsed line '{line}'")
    for key in ("parasitics", "sdc", "liberty"):
        if key not in corner:
            raise SystemExit(f"{path}: no {key} line")
    missing = [key for key in SCAN_KEYS if key not in corner["scan"]]
    if missing:
        raise SystemExit(f"{path}: no scan figures for {', '.join(missing)}")
    missing = [key for key in SPARE_KEYS if key not in corner["spares"]]
    if missing:
        raise SystemExit(f"{path}: no spare flip-flop counts for {', '.join(missing)}")
    return corner


def braced(text, start):
    # the text between the brace at start and its closing brace
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    return None


def liberty_cell(text, cell):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    return braced(text, match.end() - 1) if match else None


def groups(text, kind):
    # the bodies of the groups of one kind, nested groups included
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        body = braced(text, match.end() - 1)
        if body is not None:
            found.append((match.group(1).strip().strip('"'), body))
    return found


def check_conditions(liberty, cells, pin):
    # per cell, whether the setup and hold groups of the pin exist and whether any has a when or sdf_cond
    text = pathlib.Path(liberty).read_text()
    result = {}
    for cell in cells:
        body = liberty_cell(text, cell)
        if body is None:
            raise SystemExit(f"{liberty}: no cell {cell}")
        # the test_cell group repeats the pins without timing
        pins = [pin_body for name, pin_body in groups(body, "pin") if name == pin]
        checks = [timing for pin_body in pins for _, timing in groups(pin_body, "timing")
                  if re.search(r"timing_type\s*:\s*\"?(setup|hold)_rising", timing)]
        if len(checks) < 2:
            raise SystemExit(f"{liberty}: cell {cell} pin {pin} has {len(checks)} setup or hold groups")
        result[cell] = any(re.search(r"\b(when|sdf_cond)\s*:", timing) for timing in checks)
    return result


def sdc_clocks(sdc):
    return re.findall(r"create(?:_generated)?_clock\s.*?-name\s+(\S+)", pathlib.Path(sdc).read_text())


def exceptions(sdc):
    lines = pathlib.Path(sdc).read_text().splitlines()
    found = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in EXCEPTIONS:
            continue
        if words[0] == "create_generated_clock" and re.search(r"\[get_ports [^]]*\]\s*$", line):
            continue

        # the reason is the comment block above the exception, or above the group of exceptions it belongs to
        above = number - 1
        while above >= 0 and lines[above].split() and lines[above].split()[0] in EXCEPTIONS:
            above -= 1
        comment = []
        while above >= 0 and lines[above].lstrip().startswith("#"):
            comment.insert(0, lines[above].lstrip("# ").strip())
            above -= 1
        trailing = line.split(";#", 1)[1].strip() if ";#" in line else ""
        reason = " ".join(comment + ([trailing] if trailing else []))
        found.append((line.strip(), reason))
    return found


def table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


def words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC[,SDC...]")
    parser.add_argument("--output", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--title", default="Sign-off table")
    arguments = parser.parse_args()

    digest = hashlib.sha256(pathlib.Path(arguments.database).read_bytes()).hexdigest()[:12]
    corners = {"slow": read_corner(arguments.slow), "fast": read_corner(arguments.fast)}
    failures = []
    spares = corners["slow"]["spares"]
    if corners["fast"]["spares"] != spares:
        failures.append("the corners count different spare flip-flops")

    # worst path of each class, and the worst of all paths, which must be one of them
    rows = {name: [] for name in CLASSES}
    for launch in RELATED:
        for capture in RELATED:
            if launch == capture:
                continue
            for corner in CORNERS:
                paths = corners[corner]["paths"]
                cells = {name: [launch, capture, corner] for name in CLASSES}
                for check in CHECKS:
                    for name in CLASSES:
                        figure = paths.get((launch, capture, check, name))
                        if figure is None:
                            failures.append(f"no {check} figure for {name} paths from {launch} to {capture} at {corner}")
                            cells[name] += ["missing", "none", "none"]
                        elif figure[0] == "none":
                            cells[name] += ["no path", "none", "none"]
                        else:
                            slack = float(figure[0])
                            cells[name] += [f"{slack:.3f}", f"``{figure[1]}``", f"``{figure[2]}``"]
                            if slack < 0:
                                failures.append(f"negative {check} slack {slack:.3f} ns on the {CLASS_NAMES[name]} "
                                                f"path from {launch} to {capture} at {corner}: {figure[1]} to "
                                                f"{figure[2]}")
                                cells[name][-3] += " (negative)"
                    worst = [(key, value) for key, value in paths.items()
                             if key[:3] == (launch, capture, check) and key[3].startswith("all")]
                    if len(worst) != 1:
                        failures.append(f"no {check} figure for all paths from {launch} to {capture} at {corner}")
                        continue
                    (_, _, _, found), figure = worst[0]
                    classified = [float(paths[(launch, capture, check, name)][0]) for name in CLASSES
                                  if paths.get((launch, capture, check, name), ["none"])[0] != "none"]
                    if figure[0] == "none":
                        if classified:
                            failures.append(f"{check} from {launch} to {capture} at {corner}: classes have paths "
                                            "where the search of all paths has none")
                    elif found.split(":")[1] not in CLASSES or not classified \
                            or abs(min(classified) - float(figure[0])) > 0.0005:
                        failures.append(f"the worst {check} path from {launch} to {capture} at {corner} "
                                        f"({figure[1]} to {figure[2]}, {figure[0]} ns) is in no table")
                for name in CLASSES:
                    rows[name].append(cells[name])

    # scan-data pins, from the Liberty of each corner and the timer
    scan = {corner: corners[corner]["scan"] for corner in CORNERS}
    scan_cells = scan["slow"]["cells"].split()
    if not scan_cells:
        failures.append("no scan flip-flop found")
    conditions = {}
    for corner in CORNERS:
        for pin in ("SCD", "D"):
            for cell, conditional in check_conditions(corners[corner]["liberty"], scan_cells, pin).items():
                conditions.setdefault(pin, set()).add(conditional)

    # modes, the one timed here and the others by their clocks, each with its own constraints first and then the
    # files that it reads besides
    timed_sdc = corners["slow"]["sdc"].split()
    if corners["fast"]["sdc"].split() != timed_sdc:
        failures.append("the corners were timed with different constraints")
    listed = []
    untimed = []
    timed_mode = None
    added = []
    modes = sorted(arguments.mode, key=lambda entry: entry.split("=", 1)[1].split(",")[0] != timed_sdc[0])
    for entry in modes:
        mode, files = entry.split("=", 1)
        sdc, *extra = files.split(",")
        clocks = [clock for path in [sdc] + extra for clock in sdc_clocks(path)]
        if sdc == timed_sdc[0]:
            timed_mode = mode
            unread = [path for path in extra if path not in timed_sdc]
            if unread:
                failures.append(f"mode {mode} reads {words(unread)}, which the timing did not read")
        elif sdc not in timed_sdc:
            crossing = [clock for clock in clocks if clock in RELATED]
            if crossing:
                failures.append(f"mode {mode} defines {', '.join(crossing)} and is not timed here")
            untimed.append((mode, clocks))
        for path in [sdc] + extra:
            if path != sdc and path not in added:
                added.append(path)
            for constraint, reason in exceptions(path):
                where = "" if path == sdc else f" in {path}"
                if not reason:
                    failures.append(f"{mode}: no written reason for '{constraint}'{where}")
                    reason = "none written"
                label = mode if path == sdc else f"{mode} ({pathlib.Path(path).name})"
                listed.append([label, f"``{constraint}``", reason])
    if timed_mode is None:
        failures.append(f"the timed constraints {timed_sdc[0]} belong to no listed mode")
        timed_mode = "func"

    name = pathlib.Path(arguments.database).name
    if corners["slow"]["parasitics"] == corners["fast"]["parasitics"]:
        parasitics = f"{corners['slow']['parasitics']} at both corners"
    else:
        parasitics = (f"{corners['slow']['parasitics']} at the slow corner and {corners['fast']['parasitics']} at "
                      "the fast corner")
    lines = [
        f".. generated by checks/signoff_table.py with make signoff-table from {name} (sha256 {digest}); "
        "do not edit by hand",
        "",
        arguments.title,
        "=" * len(arguments.title),
        "",
        f"The tables give the worst slack in nanoseconds between the related clocks in mode {timed_mode}, with the "
        f"start and end point of each worst path. They were made from the layout database {name} (sha256 {digest}) "
        f"of {arguments.run}, timed at commit {arguments.commit}, with parasitics {parasitics}. Each corner was timed in a "
        "session of its own, with propagated clocks and the derates of the constraints.",
        "",
    ]
    alike = {}
    for mode, clocks in untimed:
        alike.setdefault(tuple(clocks), []).append(mode)
    for clocks, names in alike.items():
        subject = f"Mode {names[0]} has" if len(names) == 1 else f"Modes {words(names)} have"
        clock_text = f"clocks {words(clocks)}" if len(clocks) > 1 else f"clock {clocks[0]}" if clocks else "no clock"
        lines[-2] += f" {subject} {clock_text} only and so no paths between these clocks."

    lines += [
        "Register paths",
        "--------------",
        "",
        "The first table covers the paths that start at a flip-flop or SRAM clocked by the launch clock and end at a "
        "data pin captured by the other clock, which is a flip-flop's D pin, a clock gate's enable (GATE) or an SRAM "
        "input. Paths from or to ports and paths into scan-data pins are left out here and are given in the second "
        "table. \"No path\" means that the timer found no such path at that corner.",
        "",
    ]
    lines += table(["Launch", "Capture", "Corner", "Setup", "Setup start", "Setup end", "Hold", "Hold start",
                    "Hold end"], rows["register"])

    shown = [name for name in CLASSES[1:] if any(row[3] != "no path" or row[6] != "no path" for row in rows[name])]
    empty = [CLASS_NAMES[name] for name in CLASSES[1:] if name not in shown]
    lines += [
        "",
        "Port and scan-data paths",
        "------------------------",
        "",
        "The second table gives the worst of the other paths between the same clocks. A port path starts or ends at a "
        "port, and a scan-data path ends at SCD or SCE, from a register or a port. The worst of all paths in each "
        "direction is checked to be a row of one of the two tables.",
    ]
    if empty:
        lines[-1] += f" No {words(empty)} path was found in any direction, so the table has no such rows."
    lines.append("")
    second = [row[:3] + [CLASS_NAMES[name]] + row[3:] for name in shown for row in rows[name]]
    second.sort(key=lambda row: (RELATED.index(row[0]), RELATED.index(row[1]), CORNERS.index(row[2])))
    lines += table(["Launch", "Capture", "Corner", "Path", "Setup", "Setup start", "Setup end", "Hold", "Hold start",
                    "Hold end"], second)

    slow, fast = scan["slow"], scan["fast"]
    scd_condition = ("some of the setup and hold groups of SCD against CLK have a when or sdf_cond condition"
                     if True in conditions["SCD"] else
                     "the setup and hold groups of SCD against CLK have no when or sdf_cond condition")

    def timed_sce(count):
        return "no SCE pin is timed" if count == "0" else f"{count} SCE pins are timed"

    if slow["SCD_below_margin"] == "0" and fast["SCD_below_margin"] == "0":
        margin = (f"No SCD pin is below the hold margin ({slow['hold_margin']} ns at the slow corner and "
                  f"{fast['hold_margin']} ns at the fast corner).")
    else:
        margin = (f"{slow['SCD_below_margin']} SCD pins are below the hold margin at the slow corner "
                  f"({slow['hold_margin']} ns) and {fast['SCD_below_margin']} at the fast corner "
                  f"({fast['hold_margin']} ns).")
    lines += [
        "",
        f"Scan-data pins in mode {timed_mode}",
        "-" * len(f"Scan-data pins in mode {timed_mode}"),
        "",
        f"In the Liberty of the scan flip-flops ({words(scan_cells)}), {scd_condition} at either corner. The timer "
        f"therefore checks SCD in mode {timed_mode}, where scan_en is held at 0, and it takes SCE as a constant. At "
        f"the slow corner {slow['SCD_timed']} of {slow['SCD']} SCD pins have a hold check (worst {slow['worst_hold']} "
        f"ns) and {timed_sce(slow['SCE_timed'])}. At the fast corner {fast['SCD_timed']} of {fast['SCD']} have one "
        f"(worst {fast['worst_hold']} ns) and {timed_sce(fast['SCE_timed'])}.",
        "",
        "Such a check cannot reveal a functional fault, since the scan mux passes D while scan_en is 0, but it costs "
        "area. Hold repair works on every endpoint below its margin, SCD pins included, so the repair in mode "
        f"{timed_mode} buffers paths that carry nothing in that mode. In this database {slow['buffers']} buffers "
        f"drive nothing but scan-data pins, and {slow['hold_buffers']} of them carry the names that hold repair gives "
        f"its buffers. They serve only the scan-data paths, which carry data in mode shift alone. {margin} Apart "
        f"from these, {slow['enable_buffers']} buffers drive nothing but SCE pins: they are the scan_en tree.",
    ]
    if True not in conditions["D"]:
        lines[-1] += (" The D groups have no condition either, so mode shift likewise times D paths that carry "
                      "nothing while scan_en is 1.")
    if scan["slow"]["buffers"] != scan["fast"]["buffers"]:
        failures.append("the corners count different buffers on scan-data pins")
    if scan["slow"]["enable_buffers"] != scan["fast"]["enable_buffers"]:
        failures.append("the corners count different buffers on scan-enable pins")

    lines += [
        "",
        "Exceptions",
        "----------",
        "",
        f"Every exception of the constraints of modes {words([entry.split('=', 1)[0] for entry in modes])} "
        "is listed with the comment that gives its reason.",
        "",
    ]
    if added:
        lines[-2] += (f" The exceptions of {words(added)}, which the modes read besides their own constraints, are "
                      "listed under each mode that reads them, with the file name beside the mode.")
    lines += table(["Mode", "Constraint", "Reason"], listed)
    if failures:
        lines += ["", "Failures", "--------", ""]
        lines += [f"- {failure}" for failure in failures]
    pathlib.Path(arguments.output).write_text("\n".join(wrap(lines)) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"signoff table: {len(failures)} failed, {spares['left_out']} spare flip-flops with a tied clock left out "
          f"and {spares['counted']} counted, written to {arguments.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
