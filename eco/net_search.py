#!/usr/bin/env python3
import argparse
import random
import re
import sys

WIDTH = 8192


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[cell.end():block_end(text, cell.end())]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():block_end(body, pin.end())]
            function = re.search(r'function\s*:\s*"([^"]+)"', pin_body)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            if function and direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1)
        functions[cell.group(1)] = outputs
    return functions


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index - 1


def python_expression(function):
    function = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'pins["\1"]', function)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    netlist = open(arguments.netlist).read()
    instances = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", netlist, re.S | re.M):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name, pins))
    if not instances:
        sys.exit(f"error: no cells read from {arguments.netlist}")
    drivers = {}
    for cell, name, pins in instances:
        for pin, function in functions.get(cell, {}).items():
            if pins.get(pin):
                drivers[pins[pin]] = (cell, name, pins, pin)

    # free inputs: the APB address and select, and each port's valid and ready register
    mask = (1 << WIDTH) - 1
    values = {}

    def pattern(bit):
        return sum(1 << index for index in range(WIDTH) if (index >> bit) & 1)

    for bit in range(12):
        values[f"apb_paddr[{bit}]"] = pattern(bit)
    values["apb_psel"] = pattern(12)
    random.seed(1)
    ready = {}
    for port in range(4):
        values[f"core{port}_req_valid"] = random.getrandbits(WIDTH)
        register = [pins["Q"] for cell, name, pins in instances
                    if name.startswith(f"\\u_port{port}.core_req_ready$") and "Q" in pins]
        if len(register) != 1:
            sys.exit(f"error: expected one register u_port{port}.core_req_ready, found {len(register)}")
        ready[port] = register[0]
        values[register[0]] = random.getrandbits(WIDTH)

    def value(net, depth=0):
        if net in values:
            return values[net]
        driver = drivers.get(net)
        if driver is None or depth > 60 or driver[0].startswith(("sg13g2_sdf", "sg13g2_dl", "sg13g2_df")):
            values[net] = random.getrandbits(WIDTH)
            return values[net]
        cell, name, pins, output = driver
        inputs = {pin: value(source, depth + 1) for pin, source in pins.items() if pin != output}
        values[net] = eval(python_expression(functions[cell][output]), {"pins": inputs}) & mask
        return values[net]

    # the cones of the read data and of the port registers that a taken request loads
    for cell, name, pins in instances:
        if "D" in pins and (name.startswith("\\u_apb.apb_prdata[") or
                            re.match(r"\\u_port\d\.(queue|slot|beat|strobe)", name)):
            value(pins["D"])

    targets = {"status_decode": pattern_of(lambda index: index & 0xFFF == 0x008)}
    for port in range(4):
        targets[f"push({port})"] = values[f"core{port}_req_valid"] & values[ready[port]]
    lines = []
    for target, truth in targets.items():
        found = sorted(net for net, result in values.items() if result == truth and net in drivers)
        if not found:
            sys.exit(f"error: no net of release 1.1 computes {target}")
        lines.append(f"set {target} {{{' '.join(found)}}}")
        print(f"{target}: {' '.join(found)}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


def pattern_of(test):
    return sum(1 << index for index in range(WIDTH) if test(index))


if __name__ == "__main__":
    main()
