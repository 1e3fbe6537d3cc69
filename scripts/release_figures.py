import csv
import json
import sys

FIGURES = ["placed_cells", "wire_length_um", "setup_slack_ns", "hold_slack_ns"]


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"FAIL {path} has no figure {', '.join(missing)}")
    return report["verdict"], figures


def write(report_path, figures_path):
    verdict, figures = read_report(report_path)
    if verdict != "PASS":
        sys.exit(f"FAIL {report_path} is {verdict}, and only a signed-off run can be a release")
    with open(figures_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["figure", "value"])
        for name in FIGURES:
            writer.writerow([name, figures[name]])
    print(f"wrote {figures_path}")


def check(report_path, figures_path):
    verdict, figures = read_report(report_path)
    with open(figures_path, newline="") as handle:
        released = {row["figure"]: row["value"] for row in csv.DictReader(handle)}
    failures = []
    if verdict != "PASS":
        failures.append(f"the base's sign-off verdict is {verdict}")
    for name in FIGURES:
        if name not in released:
            failures.append(f"{figures_path} has no {name}")
        elif float(released[name]) != float(figures[name]):
            failures.append(f"{name} is {figures[name]}, the release recorded {released[name]}")

    # RESULT
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("RELEASE BASE CHECK FAIL")
        sys.exit(1)
    print("RELEASE BASE CHECK PASS")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        sys.exit("usage: release_figures.py write|check REPORT.json FIGURES.csv")
    action, report_path, figures_path = sys.argv[1:]
    if action == "write":
        write(report_path, figures_path)
    else:
        check(report_path, figures_path)


if __name__ == "__main__":
    main()
