import os
import subprocess
import sys

INSERTION_MAX_PS = 350.0               # at SS, from the corner pin, offsets included
SKEW_MAX_PS = 80.0                     # among core registers
OFFSET_MAX_PS = 100.0                  # early only
CORNERS = ("SS", "FF")
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")

failures = []


# A session that cannot run ends the check with status 2, apart from the findings' status 1.
def cannot_run(message):
    print(f"clock_report: {message}", file=sys.stderr)
    sys.exit(2)


def measure(database, corner):
    environment = dict(os.environ, CLOCK_REPORT_DB=database, CLOCK_REPORT_CORNER=corner)
    threads = environment.get("THREADS", "1")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", threads, TCL],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        cannot_run(f"the {corner} session failed")
    sinks = []
    offsets = []
    parasitics = "none"
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            sinks.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "offset":
            offsets.append(fields[1:])
        elif fields[0] == "parasitics":
            parasitics = fields[1]
    if not sinks:
        cannot_run(f"no core_clk register found at {corner}")
    return sinks, offsets, parasitics


def number(text):
    return f"{float(text):.1f}" if text else "none"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        cannot_run("usage: clock_report.py DATABASE REPORT.rst")
    database, report_path = sys.argv[1], sys.argv[2]

    insertion_rows = []
    offset_data = {}
    kinds = set()
    for corner in CORNERS:
        sinks, offsets, parasitics = measure(database, corner)
        kinds.add(parasitics)
        latest = max(sinks, key=lambda sink: sink[2])
        earliest = min(sinks, key=lambda sink: sink[2])
        skew = latest[2] - earliest[2]
        insertion_rows.append([corner, str(len(sinks)), f"{earliest[2]:.1f}", f"{latest[2]:.1f}", f"{skew:.1f}",
                               f"``{latest[0]}``"])
        if corner == "SS" and latest[2] > INSERTION_MAX_PS:
            failures.append(f"insertion {latest[2]:.1f} ps at SS over {INSERTION_MAX_PS:.0f} ps ({latest[0]})")
        if skew > SKEW_MAX_PS:
            failures.append(f"skew {skew:.1f} ps at {corner} over {SKEW_MAX_PS:.0f} ps "
                            f"({earliest[0]} to {latest[0]})")
        if not offsets:
            failures.append(f"no macro clock pin on core_clk found at {corner}")
        for pin, early, late, mean, count, read_end, read_setup, read_hold, write_end, write_setup, write_hold in offsets:
            if not mean:
                failures.append(f"{pin} exchanges data with no core register at {corner}")
                continue
            offset = float(mean) - float(late)
            if not 0.0 <= offset <= OFFSET_MAX_PS:
                failures.append(f"{pin} is clocked {offset:.1f} ps early at {corner}, outside 0 to {OFFSET_MAX_PS:.0f} ps")
            entry = offset_data.setdefault(pin, {"registers": count, "read": read_end, "write": write_end})
            entry[corner] = {"offset": offset, "read_setup": read_setup, "read_hold": read_hold,
                             "write_setup": write_setup, "write_hold": write_hold}

    offset_rows = []
    for pin, entry in sorted(offset_data.items()):
        slow = entry.get("SS", {})
        fast = entry.get("FF", {})
        offset_rows.append([
            f"``{pin}``",
            number(slow.get("offset")), number(fast.get("offset")),
            f"read into ``{entry['read']}``", number(slow.get("read_setup")), number(fast.get("read_hold")),
            f"write from {entry['registers']} registers", number(slow.get("write_setup")), number(fast.get("write_hold")),
        ])

    text = "Clock report\n============\n\n"
    text += (f"Database ``{database}``, parasitics {' and '.join(sorted(kinds))}. Arrivals are the late rising "
             "arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean "
             "arrival of the registers that write or read a macro less the arrival at its clock pin.\n\n")
    text += table("core_clk registers", ["Corner", "Registers", "Earliest", "Latest", "Skew", "Latest register"],
                  insertion_rows) + "\n"
    text += table("Scheduled clock offsets",
                  ["Clock pin", "Offset SS", "Offset FF", "Read path", "Setup SS", "Hold FF", "Write path",
                   "Setup SS", "Hold FF"], offset_rows)
    with open(report_path, "w") as handle:
        handle.write(text)
    print(text)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS clock report")


if __name__ == "__main__":
    main()
