import json
import sys

# Setup at SS is made 50 ps worse and hold at FF 30 ps better than sign-off
# found, both well outside the comparison's tolerance.
SHIFTS_NS = {"setup_slack_func_SS_ns": -0.050, "hold_slack_func_FF_ns": 0.030}

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    report = json.load(stream)

for name, shift in SHIFTS_NS.items():
    places = [report["figures"]] + [check.get("figures", {}) for check in report.get("checks", {}).values()]
    found = [figures for figures in places if name in figures]
    if not found:
        sys.exit(f"doctor: {source} has no figure {name}")
    for figures in found:
        # A check keeps each figure with its record flags, the top level as a number.
        if isinstance(figures[name], dict):
            figures[name]["value"] = round(figures[name]["value"] + shift, 6)
        else:
            figures[name] = round(figures[name] + shift, 6)

with open(target, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"doctor: wrote {target} with {', '.join(SHIFTS_NS)} moved")
