import os
import re
import sys

source_dir, target_dir = sys.argv[1], sys.argv[2]
design = os.environ["DESIGN"]
os.makedirs(target_dir, exist_ok=True)


def read(name):
    with open(os.path.join(source_dir, name)) as handle:
        return handle.read()


def write(name, text):
    path = os.path.join(target_dir, name)
    if os.path.lexists(path):
        os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


# The large views are linked, not copied.
for name in (f"{design}.v", f"{design}_power.v", f"{design}.spef", f"{design}_SS.lib", f"{design}_TT.lib"):
    path = os.path.join(target_dir, name)
    if os.path.lexists(path):
        os.remove(path)
    os.symlink(os.path.abspath(os.path.join(source_dir, name)), path)

# cfg_in_valid moves 2.16 um north along the east edge.
lef = read(f"{design}.lef")
pin = re.search(r"(  PIN cfg_in_valid\n.*?  END cfg_in_valid\n)", lef, re.S).group(1)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda match: f"RECT  {match.group(1)} {float(match.group(2)) + 2.16:g} {match.group(3)} "
                             f"{float(match.group(4)) + 2.16:g} ;", pin)
write(f"{design}.lef", lef.replace(pin, moved))

# The FF model carries the SS arcs under its own name, as a session with several corners loaded would write it.
write(f"{design}_FF.lib", read(f"{design}_SS.lib").replace(f"library ({design}_SS)", f"library ({design}_FF)"))

# The shift constraints lean on the sign-off helper again, and the functional ones lose the transmit budgets.
write("scan_shift.sdc", "source /opt/signoff/sdc.tcl\n" + read("scan_shift.sdc"))
write("func.sdc", "".join(line for line in read("func.sdc").splitlines(keepends=True)
                          if not (line.startswith("set_output_delay") and "get_ports {tx_data" in line)))
