#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
FORWARD = re.compile(r"^sg13g2_(buf|dlygate)")
FLOP = re.compile(r"^sg13g2_s?df")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
MUX = re.compile(r"^sg13g2_mux2_")
ANTENNA = re.compile(r"^sg13g2_antenna")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
ENABLED = "$_DFFE_"

# name rules of the cells that the flow adds
DESIGN_REPAIR = {"load_slew", "max_cap", "fanout"}
TIMING_REPAIR = {"rebuffer", "remap"}
CLOCK_TREE = {"clkbuf", "clkbuf_leaf", "scan_balance"}
PORT_BUFFERS = {"input", "output", "port_buffer"}
LONG_WIRES = {"long_net", "max_length"}

# A cone of 16 inputs takes a truth table of 65,536 bits, and a few seconds for all enabled flip-flops. At 18 the
# enable search took ten times as long and found 31 more of 3,174.
CONE_INPUTS = 16
GROUP_BITS = 16
ENDPOINT_ORDER = ["SRAM input pin", "flip-flop D", "flip-flop SCD", "output port", "other"]


def fail(message):
    raise SystemExit(f"census: {message}")


def plain(name):
    return name.replace("\\", "")


def mw(watts):
    return watts * 1e3


def read_table(path, columns):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields where {len(columns)} were expected: '{line}'")
        rows.append(fields)
    return rows


def format_field(field):
    if isinstance(field, float):
        if field == 0 or 0.01 <= abs(field) < 1e4:
            return f"{field:.4f}"
        return f"{field:.4g}" if abs(field) < 0.01 else f"{field:.6g}"
    return str(field)


def write_table(path, columns, rows):
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(format_field(field) for field in row) + "\n")


def read_json(path):
    # OpenROAD's timer writes the escapes of bus names into its strings as they are, which JSON does not allow
    text = pathlib.Path(path).read_text()
    try:
        return json.loads(re.sub(r"\\(.)", lambda match: match.group(0) if match.group(1) in '\\"/bfnrtu'
                                 else "\\" + match.group(0), text))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def digest(path):
    path = pathlib.Path(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12] if path.is_file() else "missing"


def convert_activity(source, target):
    data = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rows = []
    trailer = False
    for number, line in enumerate(pathlib.Path(source).read_text().splitlines(), 1):
        match = data.match(line)
        if match and not trailer:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{source}:{number}: rate or duty is not a number: '{line}'")
            if density < 0 or not 0 <= duty <= 1:
                fail(f"{source}:{number}: rate {density} or duty {duty} out of range")
            rows.append((name, match.group(2), match.group(3)))
        elif line.startswith("foreach ") and rows and not trailer:
            # the file ends in the loop that applies the table, which is not data
            trailer = True
        elif not trailer or match:
            fail(f"{source}:{number}: unparsed line '{line}'")
    if not rows or not trailer:
        fail(f"{source}: no activity table followed by its loop")
    write_table(target, ["name", "density", "duty"], rows)
    print(f"{len(rows)} pins and ports with an activity")


def read_activity(path):
    return {name: (float(density), float(duty))
            for name, density, duty in read_table(path, ["name", "density", "duty"])}


def read_functions(path):
    # Liberty functions of combinational outputs as Python expressions, evaluated on integers that hold truth tables
    functions = {}
    cell = pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if not match or not cell or not pin or re.search(r"IQ|GATE|CLK", match.group(1)):
            continue
        text = match.group(1).strip()
        if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", text):
            fail(f"{path}: function of {cell}/{pin} not understood: '{text}'")
        expression = "~0" if text == "1" else text.replace("!", "~").replace("*", "&").replace("+", "|")
        try:
            functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
        except SyntaxError:
            fail(f"{path}: function of {cell}/{pin} not understood: '{text}'")
    if not functions:
        fail(f"{path}: no cell functions found")
    return functions


class Layout:
    def __init__(self, prefix):
        self.master = {}
        self.area = {}
        self.block = set()
        for name, master, area, x, y, status, block in read_table(
                f"{prefix}.cells.tsv", ["instance", "master", "area_um2", "x_um", "y_um", "status", "block"]):
            name = plain(name)
            self.master[name] = master
            self.area[name] = float(area)
            if block == "1":
                self.block.add(name)
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        for kind, instance, pin, net, direction in read_table(
                f"{prefix}.pins.tsv", ["kind", "instance", "pin", "net", "direction"]):
            instance, net = plain(instance), plain(net)
            if kind == "port":
                self.ports[pin] = net
                if direction == "INPUT":
                    self.driver[net] = (None, pin)
                else:
                    self.loads[net].append((None, pin))
                continue
            if kind != "cell" or instance not in self.master:
                fail(f"{prefix}.pins.tsv: pin {instance}/{pin} of no cell")
            self.pins[instance].append((pin, net, direction))
            if direction == "OUTPUT":
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def net(self, instance, pin):
        for name, net, direction in self.pins[instance]:
            if name == pin:
                return net
        return None

    def outputs(self, instance):
        return [net for pin, net, direction in self.pins[instance] if direction == "OUTPUT"]

    def inputs(self, instance):
        return [(pin, net) for pin, net, direction in self.pins[instance] if direction != "OUTPUT"]

    def is_flop(self, instance):
        return bool(FLOP.match(self.master.get(instance, "")))

    def through_buffers(self, net):
        # the net behind a chain of buffers and inverters, and whether the chain inverts
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] is None or not BUFFER.match(self.master[driver[0]]):
                break
            inputs = self.inputs(driver[0])
            if len(inputs) != 1:
                break
            if "inv" in self.master[driver[0]]:
                inverted = not inverted
            net = inputs[0][1]
        return net, inverted

    def clock_root(self, instance):
        # the nearest clock gate, root mux, tie or port behind a clock pin
        net, inverted = self.through_buffers(self.net(instance, "CLK"))
        driver = self.driver.get(net)
        if not driver:
            return ("open", net)
        if driver[0] is None:
            return ("port", driver[1])
        return (self.master[driver[0]], driver[0])

    def clock_network(self):
        # cells from every clock pin back through buffers, gates and root muxes
        network = set()
        nets = [net for instance in self.master for pin, net, direction in self.pins[instance]
                if pin in ("CLK", "A_CLK", "B_CLK") and direction != "OUTPUT"]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] is None:
                continue
            instance = driver[0]
            master = self.master[instance]
            if BUFFER.match(master):
                nets += [net for pin, net in self.inputs(instance)]
            elif CLOCK_GATE.match(master):
                nets.append(self.net(instance, "CLK"))
            elif MUX.match(master):
                nets += [self.net(instance, "A0"), self.net(instance, "A1")]
            else:
                continue
            network.add(instance)
        return network

    def scan_only_buffers(self):
        # buffers whose whole fanout is scan pins of flip-flops, directly or through other such buffers
        found = {}
        changed = True
        while changed:
            changed = False
            for instance, master in self.master.items():
                if instance in found or not FORWARD.match(master):
                    continue
                outputs = self.outputs(instance)
                if len(outputs) != 1 or not self.loads[outputs[0]]:
                    continue
                kinds = set()
                for load, pin in self.loads[outputs[0]]:
                    if load is not None and self.is_flop(load) and pin in ("SCD", "SCE"):
                        kinds.add(pin)
                    else:
                        kinds.add(found.get(load))
                if None not in kinds:
                    found[instance] = "SCE" if kinds == {"SCE"} else "SCD" if kinds == {"SCD"} else "SCD and SCE"
                    changed = True
        return found

    def endpoint_kinds(self, instance, seen=None):
        # what a cell drives, through buffers and delay cells
        seen = seen if seen is not None else set()
        kinds = set()
        for net in self.outputs(instance):
            for load, pin in self.loads[net]:
                if load is None:
                    kinds.add("output port")
                elif load in self.block:
                    kinds.add("SRAM input pin " + re.sub(r"\[\d+\]$", "", pin))
                elif self.is_flop(load):
                    kinds.add(f"flip-flop {pin}")
                elif FORWARD.match(self.master[load]) and load not in seen:
                    seen.add(load)
                    kinds |= self.endpoint_kinds(load, seen)
                else:
                    kinds.add("other (logic input)")
        return kinds

    def tie_kind(self, instance):
        kinds = set()
        for net in self.outputs(instance):
            for load, pin in self.loads[net]:
                if load is None:
                    kinds.add("ports")
                elif load in self.block:
                    kinds.add("SRAM pins")
                elif load.startswith("spare_"):
                    kinds.add("spares")
                elif self.is_flop(load) and pin in ("RESET_B", "SET_B"):
                    kinds.add("flip-flop resets")
                elif CLOCK_GATE.match(self.master[load]):
                    kinds.add("clock gate enables")
                else:
                    kinds.add("logic inputs")
        return " and ".join(sorted(kinds)) or "no load"

    def hold_logic(self, flop):
        # cells of the D cone that serve this flip-flop alone and read its own Q
        d_net, q_net = self.net(flop, "D"), self.net(flop, "Q")
        if d_net is None or q_net is None:
            return set()
        cone = set()
        frontier = [d_net]
        while frontier:
            admitted = []
            for net in frontier:
                driver = self.driver.get(net)
                if not driver or driver[0] is None or driver[0] in cone:
                    continue
                instance = driver[0]
                if self.is_flop(instance) or instance in self.block or TIE.match(self.master[instance]):
                    continue
                if all(load == (flop, "D") or load[0] in cone for load in self.loads[net]):
                    cone.add(instance)
                    admitted.append(instance)
            frontier = [net for instance in admitted for pin, net in self.inputs(instance)]
        reached = set()
        nets = [q_net]
        while nets:
            for load, pin in self.loads[nets.pop()]:
                if load in cone and load not in reached:
                    reached.add(load)
                    nets += self.outputs(load)
        return reached


def endpoint_class(kinds):
    for prefix in ENDPOINT_ORDER:
        chosen = sorted(kind for kind in kinds if kind.startswith(prefix))
        if chosen:
            return chosen[0]
    return "other (no load)"


def name_rule(name, master, synthesis_names):
    if name in synthesis_names:
        return "unit cell" if re.search(r"[.\[]", name) else "synthesis cell"
    if TIE.match(master) and re.search(r"[.\[]", name):
        return "tie named after its load"
    match = re.match(r"^([A-Za-z]+(?:_[A-Za-z]+)*)", name)
    return match.group(1) if match else "unnamed"


def unit_by_name(name):
    parts = name.split(".")
    if re.search(r"\[\d+\]$", parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def register_of(flop):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*$", "", flop))


class EnableFinder:
    # The enable of a flip-flop is the net whose value is the condition under which D equals Q. The D cone is widened
    # a gate level at a time until such a net turns up in it or the cone grows too wide.
    def __init__(self, layout, functions):
        self.layout = layout
        self.functions = functions

    def gate(self, net):
        driver = self.layout.driver.get(net)
        if not driver or driver[0] is None:
            return None
        return driver[0] if (self.layout.master[driver[0]], driver[1]) in self.functions else None

    def cone(self, top, expanded, stop):
        order, leaves, seen = [], [], set()
        stack = [(top, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            instance = self.gate(net) if expanded(net) and net != stop else None
            if instance is None:
                leaves.append(net)
                continue
            stack.append((net, True))
            stack += [(input_net, False) for pin, input_net in self.layout.inputs(instance)]
        return order, leaves

    def truth_tables(self, order, leaves):
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        tables = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            table = 0
            for start in range(0, width, 2 * block):
                table |= pattern << start
            tables[leaf] = table
        for net in order:
            instance = self.gate(net)
            values = {pin: tables[input_net] for pin, input_net in self.layout.inputs(instance)}
            key = (self.layout.master[instance], self.layout.driver[net][1])
            tables[net] = eval(self.functions[key], {}, values) & mask
        return tables, mask

    def find(self, flop):
        d_net, q_net = self.layout.net(flop, "D"), self.layout.net(flop, "Q")
        if d_net is None or q_net is None:
            return "no D or Q", None
        expanded = {d_net}
        while True:
            order, leaves = self.cone(d_net, lambda net: net in expanded, q_net)
            if len(leaves) > CONE_INPUTS:
                return "cone too wide", None
            more = [net for net in leaves if net != q_net and self.gate(net)]
            if q_net in leaves:
                tables, mask = self.truth_tables(order, leaves)
                d, q = tables[d_net], tables[q_net]
                shift = 1 << leaves.index(q_net)
                low = d & ~q & mask
                low |= low << shift
                high = d & q
                high |= high >> shift
                hold = ~low & high & mask
                if hold == 0:
                    return "never holds", None
                if hold == mask:
                    return "always holds", None
                for net, table in tables.items():
                    if net != q_net and table == hold:
                        return "found", (net, "low")
                    if net != q_net and table == ~hold & mask:
                        return "found", (net, "high")
                if not more:
                    return "no single net", None
            elif not more:
                return "Q not in the D cone", None
            expanded |= set(more)

    def signature(self, net, active):
        # Copies of one enable, buffered, sized or built anew by repair, compute the same function of the same
        # registers and ports, so an enable is named by that function where its cone is small enough, else by its
        # net behind any buffers.
        order, leaves = self.cone(net, lambda net: True, None)
        if len(leaves) > CONE_INPUTS:
            root, inverted = self.layout.through_buffers(net)
            return "net", root, active if not inverted else {"high": "low", "low": "high"}[active]
        leaves.sort()
        tables, mask = self.truth_tables(order, leaves)
        return "function", tuple(leaves), tables[net] if active == "high" else ~tables[net] & mask


def hold_log_counts(logs, stage):
    path = pathlib.Path(logs) / f"{stage}.log"
    if not path.is_file():
        return "no log", "no log"
    text = path.read_text()
    inserted = sum(int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text))
    added = sum(int(count) for count in re.findall(r"^hold buffers added: (\d+)$", text, re.M))
    return inserted, added


class Census:
    def __init__(self, args):
        self.args = args
        self.out = pathlib.Path(args.out)
        self.out.mkdir(parents=True, exist_ok=True)
        build = pathlib.Path(args.build)
        last = args.stages[-1]
        if last == 'final':
            self.summary = [f"census of {build} (final.odb {digest(build / 'final.odb')}, final.def "
                            f"{digest(build / 'final.def')}), run {args.run}"]
        else:
            self.summary = [f"census of {build} up to {last} ({last}.odb {digest(build / f'{last}.odb')}), "
                            f"run {args.run}"]
        self.activity = read_activity(args.activity) if args.activity else None
        self.power = None

    def say(self, *lines):
        self.summary += lines

    def table(self, name, columns, rows):
        write_table(self.out / name, columns, rows)

    # stages

    def read_stages(self):
        dumps = pathlib.Path(self.args.dumps)
        self.stages = [stage for stage in self.args.stages if (dumps / f"{stage}.cells.tsv").is_file()]
        if self.args.stages[0] not in self.stages or self.args.stages[-1] not in self.stages:
            fail(f"the first and last stage ({self.args.stages[0]}, {self.args.stages[-1]}) have no dump in {dumps}")
        absent = [stage for stage in self.args.stages if stage not in self.stages]
        if absent:
            self.say(f"stage databases absent from the build, so not compared: {', '.join(absent)}")
        self.layouts = {stage: Layout(dumps / stage) for stage in self.stages}
        self.synthesis_names = set(self.layouts[self.stages[0]].master)
        self.first_stage = {}
        for stage in self.stages:
            for name in self.layouts[stage].master:
                self.first_stage.setdefault(name, stage)
        self.final = self.layouts[self.stages[-1]]
        self.rules = {name: self.rule(name, master) for name, master in self.final.master.items()}

    def rule(self, name, master):
        return name_rule(name, master, self.synthesis_names)

    def stage_changes(self):
        rows = []
        for previous, stage in zip(self.stages, self.stages[1:]):
            before, after = self.layouts[previous], self.layouts[stage]
            counts = collections.defaultdict(lambda: [0, 0, 0, 0.0])
            for name, master in after.master.items():
                row = counts[self.rule(name, master)]
                if name not in before.master:
                    row[0] += 1
                    row[3] += after.area[name]
                elif before.master[name] != master:
                    row[2] += 1
                    row[3] += after.area[name] - before.area[name]
            for name, master in before.master.items():
                if name not in after.master:
                    row = counts[self.rule(name, master)]
                    row[1] += 1
                    row[3] -= before.area[name]
            rows += [[stage, rule, *row] for rule, row in sorted(counts.items()) if any(row[:3])]
        self.table("stage_changes.tsv", ["stage", "name_rule", "added", "removed", "master_changed",
                                         "area_change_um2"], rows)

    # cells and area

    def origins(self):
        final = self.final
        self.scan_only = final.scan_only_buffers()
        self.network = final.clock_network()
        self.enabled = sorted(name for name in final.master if final.is_flop(name) and ENABLED in name)
        self.holding = set()
        for flop in self.enabled:
            self.holding |= final.hold_logic(flop)
        self.origin = {name: self.origin_of(name, master) for name, master in final.master.items()}

        counts = collections.defaultdict(lambda: [0, 0.0])
        for name, key in self.origin.items():
            counts[key][0] += 1
            counts[key][1] += final.area[name]
        self.table("cells_by_origin.tsv", ["origin", "detail", "first_stage", "cells", "area_um2"],
                   [[*key, *value] for key, value in sorted(counts.items(), key=lambda item: (item[0][0],
                                                                                               -item[1][1]))])
        cell_area = sum(area for name, area in final.area.items() if name not in final.block)
        totals = collections.defaultdict(lambda: [0, 0.0])
        for (kind, detail, stage), (count, area) in counts.items():
            totals[kind][0] += count
            totals[kind][1] += area
        self.say("", f"standard cells: {len(final.master) - len(final.block)} cells, {cell_area:.0f} um2; SRAMs: "
                     f"{len(final.block)}")
        for kind, (count, area) in sorted(totals.items(), key=lambda item: -item[1][1]):
            if kind != "SRAM":
                self.say(f"  {kind:<20} {count:>7} cells {area:>10.0f} um2 {100 * area / cell_area:5.1f}%")
        for (kind, detail, stage), (count, area) in sorted(counts.items(), key=lambda item: -item[1][1]):
            if kind == "synthesis":
                self.say(f"    synthesis, {detail}: {count} cells, {area:.0f} um2")
        by_origin = collections.Counter(self.origin[cell][0] for cell in self.holding)
        self.say(f"  enabled flip-flops ({ENABLED}): {len(self.enabled)}; their hold logic: {len(self.holding)} "
                 f"cells, {sum(final.area[cell] for cell in self.holding):.0f} um2 ("
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(by_origin.items())) + ")")

    def origin_of(self, name, master):
        final = self.final
        rule, stage = self.rules[name], self.first_stage[name]
        if name in final.block:
            return "SRAM", "macro", stage
        if ANTENNA.match(master):
            return "antenna diodes", rule, stage
        if TIE.match(master):
            return "tie cells", final.tie_kind(name), stage
        if name.startswith("spare_"):
            return "spares", re.sub(r"^spare_g\d+_|_\d+$", "", name), stage
        if stage.startswith("eco_"):
            return "ECO cells", rule, stage
        if rule == "hold":
            return "hold buffers", rule, stage
        if rule in CLOCK_TREE:
            return "clock tree", rule, stage
        if name in self.scan_only:
            return "scan-data buffers", f"{self.scan_only[name]}, {rule}", stage
        if rule == "reset_tree":
            return "reset trees", rule, stage
        if rule in PORT_BUFFERS:
            return "port buffers", rule, stage
        if rule in LONG_WIRES:
            return "long-wire buffers", rule, stage
        if rule in DESIGN_REPAIR:
            return "design repair", rule, stage
        if rule in TIMING_REPAIR:
            return "timing repair", rule, stage
        if name in self.synthesis_names:
            if final.is_flop(name):
                return "synthesis", "flip-flops", stage
            if name in self.holding:
                return "synthesis", "hold logic of enabled flip-flops", stage
            if CLOCK_GATE.match(master) or name in self.network:
                return "synthesis", "clock gates and root muxes", stage
            return "synthesis", "other logic", stage
        return "other", rule, stage

    # hold buffers

    def hold_buffers(self):
        final = self.final
        counts = collections.defaultdict(lambda: [0, 0.0, 0])
        for name in final.master:
            if self.rules[name] != "hold":
                continue
            kinds = final.endpoint_kinds(name)
            row = counts[(self.first_stage[name], endpoint_class(kinds))]
            row[0] += 1
            row[1] += final.area[name]
            row[2] += len(kinds) > 1
        order = {stage: index for index, stage in enumerate(self.stages)}
        self.table("hold_buffers.tsv", ["stage", "endpoint", "buffers", "area_um2", "with_other_loads"],
                   [[*key, *value] for key, value in sorted(counts.items(),
                                                            key=lambda item: (order[item[0][0]], item[0][1]))])
        rows = []
        for stage in self.stages:
            kept = sum(value[0] for key, value in counts.items() if key[0] == stage)
            rows.append([stage, *hold_log_counts(self.args.logs, stage), kept])
        self.table("hold_by_stage.tsv", ["stage", "inserted_by_repair", "hold_buffers_added_lines", "in_final"], rows)

        logged = [sum(row[index] for row in rows if isinstance(row[index], int)) for index in (1, 2)]
        by_endpoint = collections.Counter()
        for (stage, kind), value in counts.items():
            by_endpoint[re.sub(r" [AB]_\w+$", "", kind)] += value[0]
        self.say("", f"hold buffers (cells named hold* in the final database): "
                     f"{sum(value[0] for value in counts.values())}; inserted by repair in the logs: {logged[0]}; the "
                     f"flow's 'hold buffers added' lines: {logged[1]}",
                 "  by endpoint: " + ", ".join(f"{kind} {count}" for kind, count in by_endpoint.most_common()),
                 "  by stage: " + ", ".join(f"{row[0]} {row[3]}" for row in rows if row[3]))

    # buffers of the scan pins

    def scan_buffers(self):
        final = self.final
        rows = []
        for stage in self.stages:
            found = self.layouts[stage].scan_only_buffers()
            counts = collections.Counter(found.values())
            rows.append([stage, len(found), counts["SCE"], counts["SCD"], counts["SCD and SCE"]])
        self.table("scan_buffers_by_stage.tsv", ["stage", "buffers", "SCE_only", "SCD_only", "both"], rows)

        counts = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
        for name, pins in self.scan_only.items():
            row = counts[(pins, self.rules[name], final.master[name], self.first_stage[name])]
            row[0] += 1
            row[1] += final.area[name]
            for net in final.outputs(name):
                row[2][len(final.loads[net])] += 1
        self.table("scan_buffers.tsv", ["pins", "name_rule", "master", "first_stage", "buffers", "area_um2",
                                        "fanout"],
                   [[*key, count, area, " ".join(f"{fanout}:{number}" for fanout, number in sorted(fanouts.items()))]
                    for key, (count, area, fanouts) in sorted(counts.items())])
        scan_enables = sum(1 for net in final.loads for load, pin in final.loads[net]
                           if pin == "SCE" and load is not None and final.is_flop(load))
        self.say("", f"buffers whose whole fanout is scan pins (SCD or SCE): {len(self.scan_only)}, "
                     f"{sum(final.area[name] for name in self.scan_only):.0f} um2; "
                 + ", ".join(f"{pins} only {count}" for pins, count in
                             sorted(collections.Counter(self.scan_only.values()).items())),
                 f"  flip-flop SCE pins: {scan_enables}; first stage with such buffers: "
                 + next((row[0] for row in rows if row[1]), "none"))

    # clocks, gates and enables

    def pin_activity(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}") if self.activity else None

    def net_activity(self, net):
        driver = self.final.driver.get(net)
        if not driver or not self.activity:
            return None
        return self.activity.get(driver[1]) if driver[0] is None else self.pin_activity(*driver)

    def clocks(self):
        final = self.final
        clocks = {(plain(instance), pin): names
                  for instance, pin, names in read_table(self.args.clocks, ["instance", "pin", "clocks"])}
        self.gates = sorted(name for name, master in final.master.items() if CLOCK_GATE.match(master))

        # A gate that passes its input's own clock is an enable; one whose output carries a clock of its own is a
        # divider; one whose GATE is tied is always on.
        self.gate_kind = {}
        for gate in self.gates:
            kind, instance = final.clock_root(gate)
            if CLOCK_GATE.match(kind):
                sources = {clocks.get((instance, "GCLK"), "")}
            elif MUX.match(kind):
                sources = {final.driver.get(final.through_buffers(final.net(instance, pin))[0], ("", ""))[1]
                           for pin in ("A0", "A1")}
            else:
                sources = {instance}
            enable = final.driver.get(final.through_buffers(final.net(gate, "GATE"))[0], (None, ""))
            if enable[0] is not None and TIE.match(final.master[enable[0]]):
                self.gate_kind[gate] = "always on"
            elif clocks.get((gate, "GCLK"), "") in sources:
                self.gate_kind[gate] = "enable"
            else:
                self.gate_kind[gate] = "divider"

        self.flops = sorted(name for name in final.master if final.is_flop(name))
        self.flop_group = {}
        behind = collections.defaultdict(list)
        for flop in self.flops:
            kind, instance = final.clock_root(flop)
            if CLOCK_GATE.match(kind):
                behind[instance].append(flop)
            gated = False
            while CLOCK_GATE.match(kind):
                gated = gated or self.gate_kind[instance] == "enable"
                kind, instance = final.clock_root(instance)
            names = clocks.get((flop, "CLK"), "")
            if names:
                self.flop_group[flop] = f"{names}, {'gated' if gated else 'every edge'}"
            elif TIE.match(kind):
                self.flop_group[flop] = "no clock (tied)"
            elif kind == "port" or MUX.match(kind):
                self.flop_group[flop] = "scan_clk only"
            else:
                self.flop_group[flop] = "no clock in func"

        rows = []
        for gate in self.gates:
            registers = collections.Counter(register_of(flop) for flop in behind[gate])
            listed = " ".join(f"{register}:{count}" for register, count in sorted(registers.items()))
            gate_net = final.net(gate, "GATE")
            driver = final.driver.get(gate_net, (None, "open"))
            enable, gclk = self.pin_activity(gate, "GATE"), self.pin_activity(gate, "GCLK")
            rows.append([gate, clocks.get((gate, "GCLK"), "") or "none", self.gate_kind[gate], len(behind[gate]),
                         listed if len(registers) <= 8 else f"{len(registers)} registers", gate_net,
                         driver[0] or driver[1], "-" if enable is None else enable[1],
                         "-" if enable is None else enable[0], "-" if gclk is None else gclk[0]])
        self.table("clock_gates.tsv", ["gate", "clock", "kind", "flip_flops_behind", "registers", "gate_net",
                                       "gate_driver", "gate_duty", "gate_toggles_per_s", "gclk_toggles_per_s"], rows)
        self.say("", f"clock gates: {len(self.gates)}")
        for kind in ("always on", "divider", "enable"):
            chosen = [row for row in rows if row[2] == kind]
            if not chosen:
                continue
            duties = [row[7] for row in chosen if row[7] != "-"]
            self.say(f"  {kind}: {len(chosen)} gates, {sum(row[3] for row in chosen)} flip-flops behind them"
                     + (f", GATE duty {format_field(min(duties))} to {format_field(max(duties))}"
                        if duties and kind == "enable" else ""))
        counts = collections.Counter(self.flop_group.values())
        self.say("flip-flops by clock: " + ", ".join(f"{label} {count}" for label, count in sorted(counts.items())))

    def edge_rate(self, bits):
        rates = [self.pin_activity(flop, "CLK") for flop in bits]
        rates = [rate[0] / 2 for rate in rates if rate and rate[0] > 0]
        return max(rates) if rates else None

    def change_share(self, bits):
        edges = self.edge_rate(bits)
        rates = [rate[0] for rate in (self.pin_activity(flop, "Q") for flop in bits) if rate]
        return min(1.0, max(rates) / edges) if edges and rates else "-"

    def enables(self, functions):
        finder = EnableFinder(self.final, functions)
        signatures = {}
        statuses = collections.Counter()
        groups = collections.defaultdict(list)
        unresolved = collections.defaultdict(list)
        for flop in self.enabled:
            status, found = finder.find(flop)
            statuses[status] += 1
            if status == "found":
                if found not in signatures:
                    signatures[found] = finder.signature(*found)
                groups[(register_of(flop), signatures[found])].append((flop, found))
            else:
                unresolved[register_of(flop)].append((flop, status))
        register_bits = collections.Counter(register_of(flop) for flop in self.enabled)

        # Shares are of the register's own clock edges. A bit that toggles has loaded a new value, so the toggles of
        # the busiest bit bound the share from below. The enable's duty is a share of time. It equals the share of
        # edges for an enable of the register's own clock, and bounds it from above, once scaled by the ratio of the
        # fastest clock to the register's own, for an enable that changes on a faster clock.
        fastest = max(((self.pin_activity(flop, "CLK") or (0.0,))[0] for flop in self.flops), default=0.0) / 2
        rows = []
        for (register, signature), members in groups.items():
            if len(members) < GROUP_BITS:
                continue
            bits = [flop for flop, found in members]
            nets = collections.Counter(found for flop, found in members)
            net, active = nets.most_common(1)[0][0]
            rate, edges = self.net_activity(net), self.edge_rate(bits)
            duty = "-" if rate is None else rate[1] if active == "high" else 1 - rate[1]
            high = "-" if rate is None or not edges else min(1.0, duty * fastest / edges)
            rows.append([register, len(bits), register_bits[register], self.clock_of(bits), net, active, len(nets),
                         duty, self.change_share(bits), high, self.clock_pin_power(bits)])
        for register, members in unresolved.items():
            if len(members) < GROUP_BITS:
                continue
            bits = [flop for flop, status in members]
            reasons = collections.Counter(status for flop, status in members)
            rows.append([register, len(bits), register_bits[register], self.clock_of(bits),
                         "not found: " + ", ".join(f"{status} {count}" for status, count in reasons.most_common()),
                         "-", 0, "-", self.change_share(bits), "-", self.clock_pin_power(bits)])
        rows.sort(key=lambda row: (row[0], -row[1]))
        self.table("enable_groups.tsv", ["register", "bits", "register_bits", "clock", "enable_net", "active",
                                         "enable_nets", "enable_duty", "edge_share_from", "edge_share_to",
                                         "clock_pins_mw"], rows)
        found = [row for row in rows if row[6]]
        self.say("", f"enables of {len(self.enabled)} enabled flip-flops: "
                     + ", ".join(f"{status} {count}" for status, count in statuses.most_common()),
                 f"  groups of {GROUP_BITS} bits or more with one enable: {len(found)}, "
                 f"{sum(row[1] for row in found)} bits; groups of {GROUP_BITS} bits or more whose enable was not "
                 f"found: {len(rows) - len(found)}, {sum(row[1] for row in rows if not row[6])} bits")

    def clock_pin_power(self, bits):
        if not self.power:
            return "-"
        return mw(sum(self.power["clock_pins"]["openroad"][flop] for flop in bits))

    def clock_of(self, bits):
        return collections.Counter(self.flop_group[flop] for flop in bits).most_common(1)[0][0]

    # units

    def units(self):
        # A cell that synthesis named belongs to the unit its name begins with. Every other cell, synthesis's own
        # unnamed logic among them, belongs to the unit of most of the cells it drives, and a cell that drives
        # nothing to that of the cells beside it on its input nets.
        final = self.final
        memo = {}

        def unit(name, trail):
            if name in memo:
                return memo[name]
            if name.startswith("spare_"):
                result = "spares"
            elif name in self.synthesis_names and re.search(r"[.\[]", name):
                result = unit_by_name(name)
            elif name in trail:
                return None
            else:
                votes = collections.Counter()
                nets = final.outputs(name)
                if not any(final.loads[net] for net in nets):
                    nets = [net for pin, net in final.inputs(name)]
                for net in nets:
                    for load, pin in final.loads[net]:
                        vote = "top" if load is None else unit(load, trail | {name}) if load != name else None
                        if vote:
                            votes[vote] += 1
                result = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else "unconnected"
            memo[name] = result
            return result

        sys.setrecursionlimit(100000)
        self.unit = {name: unit(name, frozenset()) for name in final.master}

    # power

    def read_power(self):
        args, final = self.args, self.final
        signoff = pathlib.Path(args.signoff)
        report = json.loads((signoff / "report.json").read_text())
        figures = {name: value["value"] for name, value in report["checks"]["power"]["figures"].items()}
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                     "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            if name not in figures:
                fail(f"{signoff / 'report.json'}: no power figure {name}")
        instances = {}
        fill = [0, 0.0]
        for name, master, *values in read_table(signoff / "power" / "instances.tsv",
                                                ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                 "total_w"]):
            values = tuple(float(value) for value in values)
            if name in final.master:
                instances[name] = values
            elif FILL.match(master):
                fill[0] += 1
                fill[1] += values[3]
            else:
                fail(f"sign-off's power names {name} ({master}), which the final database does not hold")
        missing = [name for name in final.master if name not in instances]
        if missing:
            fail(f"{len(missing)} cells of the final database have no sign-off power, first {missing[0]}")
        self.power = {"figures": figures, "signoff": instances, "fill": fill, "groups": {}, "flops": {},
                      "clock_pins": {}}
        for timer in ("pnr", "openroad"):
            prefix = pathlib.Path(args.power) / timer
            self.power["groups"][timer] = read_json(f"{prefix}.groups.json")
            self.power["flops"][timer] = {plain(row["name"]): row for row in read_json(f"{prefix}.flops.json")}
            self.power["clock_pins"][timer] = {plain(row["name"]): row["internal"]
                                               for row in read_json(f"{prefix}.clock_pins.json")}
            lost = [name for name in self.flops if name not in self.power["clock_pins"][timer]]
            if lost:
                fail(f"{prefix}: {len(lost)} flip-flops without power, first {lost[0]}")

    def power_figures(self):
        figures, groups = self.power["figures"], self.power["groups"]
        rows = [[label, figures[figure], mw(groups["openroad"]["Total"][label]), mw(groups["pnr"]["Total"][label])]
                for label, figure in (("total", "power_mw"), ("internal", "internal_power_mw"),
                                      ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"))]
        rows += [[label, figures[f"{label}_power_mw"], "-", "-"]
                 for label in ("clock", "sequential", "combinational", "macro")]
        self.table("power_figures.tsv", ["figure", "signoff_mw", "signoff_timer_mw", "layout_mw"], rows)
        flops = set(self.flops)
        signoff = sum(values[0] for name, values in self.power["signoff"].items() if name in flops)
        layout = sum(row["internal"] for row in self.power["flops"]["pnr"].values())
        self.say("", f"power on sign-off's workload, typical corner: sign-off {figures['power_mw']:.3f} mW; OpenROAD's "
                     f"timer on final.def {mw(groups['openroad']['Total']['total']):.3f} mW; the layout tool on "
                     f"final.odb {mw(groups['pnr']['Total']['total']):.3f} mW",
                 f"  flip-flop internal power: sign-off {mw(signoff):.3f} mW, layout tool {mw(layout):.3f} mW")

    def power_groups(self):
        final, signoff = self.final, self.power["signoff"]
        clock_pins = self.power["clock_pins"]["openroad"]
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

        def add(group, values, count=1):
            row = groups[group]
            row[0] += count
            for index in range(4):
                row[index + 1] += values[index]

        for name, values in signoff.items():
            master = final.master[name]
            if name in final.block:
                add("SRAMs", values)
            elif final.is_flop(name):
                pin = clock_pins[name]
                add("flip-flops, clock pin internal", (pin, 0.0, 0.0, pin))
                add("flip-flops, other pins, Q nets and leakage",
                    (values[0] - pin, values[1], values[2], values[3] - pin))
            elif name in self.network:
                part = ("clock gates" if CLOCK_GATE.match(master) else "root muxes" if MUX.match(master)
                        else "tree buffers and inverters")
                add(f"clock network, {part}", values)
            else:
                kind, detail, stage = self.origin[name]
                add(f"logic, {'synthesis ' + detail if kind == 'synthesis' else kind}", values)
        if self.power["fill"][0]:
            add("fill cells", (0.0, 0.0, self.power["fill"][1], self.power["fill"][1]), count=self.power["fill"][0])
        total = [sum(row[index] for row in groups.values()) for index in range(1, 5)]
        rows = [[group, count, *(mw(value) for value in values), 100 * values[3] / total[3]]
                for group, (count, *values) in sorted(groups.items(),
                                                      key=lambda item: (item[0].split(",")[0], -item[1][4]))]
        rows.append(["total", len(signoff) + self.power["fill"][0], *(mw(value) for value in total), 100.0])
        self.table("power_groups.tsv", ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                        "share_pct"], rows)
        for group, count, internal, switching, leakage, power, share in rows:
            if abs(power) >= 0.0005:
                self.say(f"  {group:<50} {power:8.3f} mW {share:5.1f}%")
        self.say(f"  of which leakage {mw(total[2]):.3f} mW")

    def power_by_clock(self):
        rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
        power = self.power
        for flop in self.flops:
            row = rows[self.flop_group[flop]]
            row[0] += 1
            row[1] += ENABLED in flop
            row[2] += power["signoff"][flop][3]
            row[3] += power["clock_pins"]["openroad"][flop]
            row[4] += power["clock_pins"]["openroad"][flop] if ENABLED in flop else 0.0
            row[5] += power["clock_pins"]["pnr"][flop]
            row[6] += power["flops"]["pnr"][flop]["total"]
        self.table("flops_by_clock.tsv", ["clock", "flip_flops", "enabled", "signoff_mw", "clock_pins_signoff_timer_mw",
                                          "enabled_clock_pins_signoff_timer_mw", "clock_pins_layout_mw", "layout_mw"],
                   [[label, count, enabled, *(mw(value) for value in values)]
                    for label, (count, enabled, *values) in sorted(rows.items())])
        self.say(f"flip-flop clock pins, internal power: {mw(sum(power['clock_pins']['openroad'].values())):.3f} mW by "
                 f"sign-off's timer, {mw(sum(power['clock_pins']['pnr'].values())):.3f} mW by the layout tool")
        for label, (count, enabled, signoff, pins, enabled_pins, pins_layout, layout) in sorted(rows.items()):
            self.say(f"  {label:<20} {count:>5} flip-flops, clock pins {mw(pins):6.3f} mW (layout tool "
                     f"{mw(pins_layout):6.3f} mW), all their power {mw(signoff):6.3f} mW; {enabled} enabled, their "
                     f"clock pins {mw(enabled_pins):6.3f} mW")

    def unit_table(self):
        final = self.final
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, unit in self.unit.items():
            row = rows[unit]
            if name not in final.block:
                row[0] += 1
                row[1] += final.area[name]
            if self.power:
                row[2] += self.power["signoff"][name][3]
                if final.is_flop(name):
                    row[3] += self.power["clock_pins"]["openroad"][name]
        if self.power:
            self.table("units.tsv", ["unit", "cells", "area_um2", "power_mw", "flop_clock_pins_mw"],
                       [[unit, count, area, mw(power), mw(pins)] for unit, (count, area, power, pins)
                        in sorted(rows.items(), key=lambda item: -item[1][2])])
        else:
            self.table("units.tsv", ["unit", "cells", "area_um2"],
                       [[unit, count, area] for unit, (count, area, power, pins)
                        in sorted(rows.items(), key=lambda item: -item[1][1])])

    def compare(self):
        base = pathlib.Path(self.args.base)
        rows = collections.defaultdict(lambda: [0, 0])
        for index, folder in enumerate((base, self.out)):
            for stage, endpoint, count, area, other in read_table(
                    folder / "hold_buffers.tsv", ["stage", "endpoint", "buffers", "area_um2", "with_other_loads"]):
                rows[(stage, endpoint)][index] = int(count)
        self.table("hold_compare.tsv", ["stage", "endpoint", "base", "this", "change"],
                   [[*key, *value, value[1] - value[0]] for key, value in sorted(rows.items())])
        self.say("", f"hold buffers against {base}: {sum(row[0] for row in rows.values())} there, "
                     f"{sum(row[1] for row in rows.values())} here")
        for (stage, endpoint), (there, here) in sorted(rows.items()):
            if there != here:
                self.say(f"  {stage:<18} {endpoint:<26} {there:>4} -> {here:>4}")

    def run(self):
        self.read_stages()
        self.stage_changes()
        self.origins()
        self.hold_buffers()
        self.scan_buffers()
        self.clocks()
        if self.args.signoff:
            self.read_power()
        self.enables(read_functions(self.args.liberty))
        self.units()
        if self.power:
            self.power_figures()
            self.power_groups()
            self.power_by_clock()
        else:
            self.say("", "power: no sign-off output given, so no power tables")
        self.unit_table()
        if self.args.base:
            self.compare()
        text = "\n".join(self.summary) + "\n"
        (self.out / "summary.txt").write_text(text)
        print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="cells, hold buffers, power and enables of a built layout")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("activity", help="sign-off's activity file as a table")
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("tables", help="the census tables and their summary")
    command.add_argument("--dumps", required=True, help="folder of the stage dumps")
    command.add_argument("--stages", nargs="+", required=True, help="stages in flow order, the final one last")
    command.add_argument("--logs", required=True)
    command.add_argument("--liberty", required=True, help="Liberty whose cell functions the enable search reads")
    command.add_argument("--clocks", required=True, help="clocks of the final database's clock pins")
    command.add_argument("--activity", help="the activity table")
    command.add_argument("--signoff", help="sign-off's output folder of the same layout")
    command.add_argument("--power", help="folder of the census's own power runs")
    command.add_argument("--base", help="an earlier census whose hold buffers are compared")
    command.add_argument("--build", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "activity":
        convert_activity(args.source, args.target)
        return
    if args.signoff and not (args.power and args.activity):
        fail("power tables need --power and --activity beside --signoff")
    Census(args).run()


if __name__ == "__main__":
    main()
