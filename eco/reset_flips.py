"""Registers whose reset value the patched RTL changes: the released netlist against the patched synthesis.

Synthesis names each register by its RTL name and its cell type, which carries the reset value, so a register whose
reset value flips keeps its RTL name and changes the type. Every other register must be the same in both netlists.
Writes a Tcl list of {released_name patched_name} pairs.
"""

import argparse
import re
import sys

REGISTER = re.compile(r"^\s*sg13g2_s?df\w*\s+\\(\S+?)(\$_[A-Z0-9_]+_)\s*\(", re.M)


def registers(path):
    found = {}
    for stem, kind in REGISTER.findall(open(path).read()):
        if stem in found:
            sys.exit(f"{path}: register {stem} appears twice")
        found[stem] = kind
    if not found:
        sys.exit(f"{path}: no registers found")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of registers whose reset value flips")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    released = registers(args.released)
    patched = registers(args.patched)
    faults = [f"only in the released netlist: {name}" for name in sorted(released.keys() - patched.keys())]
    faults += [f"only in the patched synthesis: {name}" for name in sorted(patched.keys() - released.keys())]

    flips = []
    for stem in sorted(released.keys() & patched.keys()):
        old, new = released[stem], patched[stem]
        if old == new:
            continue
        # the reset value is the third letter of a register type with reset: $_DFF_PP0_, $_DFFE_PP1P_
        if re.sub(r"(_[PN]{2})[01]", r"\1x", old) != re.sub(r"(_[PN]{2})[01]", r"\1x", new):
            faults.append(f"{stem}: {old} became {new}, more than its reset value")
            continue
        flips.append((stem + old, stem + new))

    if len(flips) != args.expect:
        faults.append(f"{len(flips)} registers change their reset value, {args.expect} expected")
    for fault in faults:
        print(f"reset flips: {fault}")
    if faults:
        sys.exit(1)

    with open(args.output, "w") as out:
        for old, new in flips:
            out.write(f"{{{old}}} {{{new}}}\n")
    print(f"reset flips: {len(flips)} registers, {len(released)} in each netlist")
    for old, new in flips:
        print(f"  {old} -> {new}")


if __name__ == "__main__":
    main()
