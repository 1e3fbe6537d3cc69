import os
import subprocess
import sys

INSERTION_MAX_PS = 350.0               # at SS, from the corner pin, offsets included
SKEW_MAX_PS = 80.0                     # among core registers
OFFSET_MAX_PS = 100.0                  # early only
CORNERS = ("SS", "FF")
LOCAL_CLOCKS = ("rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk")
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
    local_sinks = {}
    slews = {}
    parasitics = "none"
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            sinks.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "local":
            local_sinks.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
        elif fields[0] == "slew":
            slews.setdefault(fields[1], []).append((fields[2], float(fields[3])))
        elif fields[0] == "offset":
            offsets.append(fields[1:])
        elif fields[0] == "parasitics":
            parasitics = fields[1]
    if not sinks:
        cannot_run(f"no core_clk register found at {corner}")
    missing = [clock for clock in LOCAL_CLOCKS if clock not in local_sinks]
    if missing:
        cannot_run(f"no register found on {', '.join(missing)} at {corner}")
    if corner == "TT" and sorted(slews) != sorted(LOCAL_CLOCKS + ("core_clk",)):
        cannot_run(f"clock pin slews at TT found for {', '.join(sorted(slews)) or 'no clock'}")
    return sinks, offsets, parasitics, local_sinks, slews


def number(text):
    return f"{float(text):.1f}" if text else "none"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def slack(entry, corner, kind):
    return number(entry[corner]["paths"][kind][2]) if corner in entry else "none"


def worst(paths, kinds):
    found = [paths[kind] for kind in kinds if paths[kind][2]]
    return min(found, key=lambda path: float(path[2])) if found else None


def offset_table(database, kinds, offset_data):
    if not offset_data:
        cannot_run("no macro clock pin on core_clk with core registers beside it")
    rows = []
    for pin, entry in sorted(offset_data.items()):
        if not all(corner in entry for corner in CORNERS):
            cannot_run(f"{pin} has no offset at one of {', '.join(CORNERS)}")
        setup = worst(entry["SS"]["paths"], ("read_setup", "write_setup"))
        hold = worst(entry["FF"]["paths"], ("read_hold", "write_hold"))
        if setup is None or hold is None:
            cannot_run(f"{pin} serves no timed path")
        rows.append([f"``{pin}``", f"{entry['SS']['offset']:.1f}", f"{entry['FF']['offset']:.1f}",
                     f"``{setup[0]}`` to ``{setup[1]}``", number(setup[2]),
                     f"``{hold[0]}`` to ``{hold[1]}``", number(hold[2])])
    text = "Karakul-FEC scheduled clock offsets\n===================================\n\n"
    text += (f"Database ``{database}``, parasitics {' and '.join(sorted(kinds))}, one corner a session. An offset "
             "is how early the SRAM clock pin sees the rising edge of core_clk, against the mean late arrival of "
             "the core registers that write or read that SRAM, in ps. The paths are the worst setup path at SS and "
             "the worst hold path at FF that the pin launches or captures, with their slack in ps.\n\n")
    text += table("Scheduled clock offsets",
                  ["Clock pin", "Offset SS", "Offset FF", "Worst setup path", "Setup slack SS", "Worst hold path",
                   "Hold slack FF"], rows)
    return text


def main():
    arguments = sys.argv[1:]
    offsets_only = arguments[:1] == ["--offsets"]
    if offsets_only:
        arguments = arguments[1:]
    if len(arguments) != 2:
        cannot_run("usage: clock_report.py [--offsets] DATABASE REPORT.rst")
    database, report_path = arguments

    insertion_rows = []
    offset_data = {}
    kinds = set()
    for corner in CORNERS:
        sinks, offsets, parasitics, local_sinks, _ = measure(database, corner)
        kinds.add(parasitics)
        if corner == "SS":
            clock_sinks = dict(local_sinks, core_clk=sinks)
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
        for pin, early, late, mean, count, *fields in offsets:
            if not mean:
                failures.append(f"{pin} exchanges data with no core register at {corner}")
                continue
            offset = float(mean) - float(late)
            if not 0.0 <= offset <= OFFSET_MAX_PS:
                failures.append(f"{pin} is clocked {offset:.1f} ps early at {corner}, outside 0 to {OFFSET_MAX_PS:.0f} ps")
            paths = {kind: fields[3 * index:3 * index + 3]
                     for index, kind in enumerate(("read_setup", "read_hold", "write_setup", "write_hold"))}
            entry = offset_data.setdefault(pin, {"registers": count, "read": paths["read_setup"][1]})
            entry[corner] = {"offset": offset, "paths": paths}

    if offsets_only:
        text = offset_table(database, kinds, offset_data)
        with open(report_path, "w") as handle:
            handle.write(text)
        print(text)
        return

    offset_rows = []
    for pin, entry in sorted(offset_data.items()):
        offset_rows.append([
            f"``{pin}``",
            number(entry.get("SS", {}).get("offset")), number(entry.get("FF", {}).get("offset")),
            f"read into ``{entry['read']}``", slack(entry, "SS", "read_setup"), slack(entry, "FF", "read_hold"),
            f"write from {entry['registers']} registers", slack(entry, "SS", "write_setup"),
            slack(entry, "FF", "write_hold"),
        ])

    # Clock pin slew is judged by sign-off at TT. It is listed here beside each tree's spread, so that a tree
    # that the flow left near the limit shows.
    _, _, _, _, slews = measure(database, "TT")
    clock_rows = []
    for clock in ("core_clk",) + LOCAL_CLOCKS:
        arrivals = clock_sinks[clock]
        latest = max(arrivals, key=lambda sink: sink[2])
        earliest = min(arrivals, key=lambda sink: sink[2])
        worst_slew = max(slews[clock], key=lambda entry: entry[1])
        clock_rows.append([clock, str(len(arrivals)), f"{earliest[2]:.1f}", f"{latest[2]:.1f}",
                           f"{latest[2] - earliest[2]:.1f}", f"{worst_slew[1]:.1f}", f"``{worst_slew[0]}``"])

    text = "Clock report\n============\n\n"
    text += (f"Database ``{database}``, parasitics {' and '.join(sorted(kinds))}. Arrivals are the late rising "
             "arrivals of core_clk with the constraint derates, in ps from the corner pin. An offset is the mean "
             "arrival of the registers that write or read a macro less the arrival at its clock pin.\n\n")
    text += table("core_clk registers", ["Corner", "Registers", "Earliest", "Latest", "Skew", "Latest register"],
                  insertion_rows) + "\n"
    text += ("Every clock's registers at SS, with the worst slew at a register clock pin at TT. Lane and transmit "
             "arrivals count from their own clock ports.\n\n")
    text += table("Register clocks", ["Clock", "Registers", "Earliest SS", "Latest SS", "Skew SS", "Worst slew TT",
                                      "Pin"], clock_rows) + "\n"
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
