#!/usr/bin/env python3
"""Writes a copy of a netlist in which the gate that drives a register's D pin has two inputs swapped.

Usage: spoiled_cone.py NETLIST.v REGISTER SPOILED.v
"""
import re
import sys

sys.path.insert(0, "scripts")
from counter_eco_edit import Netlist, read_liberty

path, register, spoiled = sys.argv[1:4]
netlist = Netlist(path, read_liberty())
driver, output = netlist.driver[netlist.instances[register][1]["D"]]
pins = netlist.instances[driver][1]
inputs = sorted((pin, net) for pin, net in pins.items() if pin != output and pins[pin] != pins[output])
(first_pin, first_net), (second_pin, second_net) = inputs[0], inputs[1]
text = open(path).read()
escaped = re.escape(driver) if re.fullmatch(r"\w+", driver) else re.escape("\\" + driver)
start = re.search(r"\s" + escaped + r"\s*\(", text).start()
end = text.index(";", start)
block = text[start:end]


def connection(pin, net):
    return re.compile(r"\." + pin + r"\(\s*\\?" + re.escape(net) + r"\s*\)")


block = connection(first_pin, first_net).sub(f".{first_pin}(__SECOND__)", block, count=1)
block = connection(second_pin, second_net).sub(f".{second_pin}(__FIRST__)", block, count=1)
block = block.replace("__SECOND__", ("\\" + second_net + " ") if not re.fullmatch(r"\w+", second_net) else second_net)
block = block.replace("__FIRST__", ("\\" + first_net + " ") if not re.fullmatch(r"\w+", first_net) else first_net)
open(spoiled, "w").write(text[:start] + block + text[end:])
print(f"{driver}: {first_pin} and {second_pin} swapped")
