import json
import sys

# A failed sign-off report whose worst hold differs from the release's, which the base check must refuse.
source, spoiled = sys.argv[1:]
with open(source) as handle:
    report = json.load(handle)
report["verdict"] = "FAIL"
report["figures"]["hold_slack_ns"] = report["figures"]["hold_slack_ns"] - 0.0061
with open(spoiled, "w") as handle:
    json.dump(report, handle)
