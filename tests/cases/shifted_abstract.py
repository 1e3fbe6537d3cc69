import re
import sys

source_path, target_path = sys.argv[1], sys.argv[2]
with open(source_path) as handle:
    lef = handle.read()

# The die grows by one row, as an outline derived from a larger synthesis would.
lef = re.sub(r"^  SIZE (\S+) BY (\S+) ;", lambda match: f"  SIZE {match.group(1)} BY {float(match.group(2)) + 0.27:g} ;",
             lef, count=1, flags=re.M)

# rx_data0[0] moves one pin step east along the north edge.
pin = re.search(r"(  PIN rx_data0\[0\]\n.*?  END rx_data0\[0\]\n)", lef, re.S).group(1)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda match: f"RECT  {float(match.group(1)) + 0.384:g} {match.group(2)} "
                             f"{float(match.group(3)) + 0.384:g} {match.group(4)} ;", pin)
lef = lef.replace(pin, moved)

with open(target_path, "w") as handle:
    handle.write(lef)
