#!/usr/bin/env python3
"""Holds the next-state cones of named registers of an ECO netlist to the base netlist.

Usage: unchanged_cones.py BASE.v ECO.v REGISTER...

A cone passes when every gate in it has the same name, the same function (a cell of another threshold
voltage of the same size counts as the same) and the same connections as in the base, down to registers,
ports and macros. The base's own equivalence and RTL proofs then hold for those registers in the ECO.
"""
import sys

from counter_eco_edit import Netlist, base_cell, cone, read_liberty


def cone_of(netlist, register):
    if register not in netlist.instances:
        return None
    gates = cone(netlist, [netlist.instances[register][1]["D"]])
    return {name: (base_cell(netlist.instances[name][0]), tuple(sorted(netlist.instances[name][1].items())))
            for name in gates}


def main():
    base_path, eco_path = sys.argv[1:3]
    registers = sys.argv[3:]
    cells = read_liberty()
    base = Netlist(base_path, cells)
    eco = Netlist(eco_path, cells)
    failed = 0
    for register in registers:
        before = cone_of(base, register)
        after = cone_of(eco, register)
        if before is None or after is None:
            print(f"FAIL {register} is missing from the {'base' if before is None else 'ECO'} netlist")
            failed += 1
            continue
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if changed:
            print(f"FAIL {register}: {len(changed)} of {len(before)} gates of its cone differ, {changed[0]} first")
            failed += 1
        else:
            print(f"PASS {register}: the {len(before)} gates of its cone are the base's")
    print(f"UNCHANGED CONES {'FAIL' if failed else 'PASS'}: {len(registers) - failed} of {len(registers)} registers")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
