import argparse
import json
import re
import sys
from pathlib import Path

MODE = "func"

# Both sides time the same netlist with the same parasitics and SDC in
# OpenSTA, so a difference of more than 5 ps means that they do not time the
# same design. A TNS sums every failing endpoint and gets 5 ps or 1% of the
# larger sum, whichever is more.
TOLERANCE_PS = 5.0
TNS_SHARE = 0.01


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


# Sign-off keeps its figures at the top of report.json as numbers, and under
# each check with their record flags.
def signoff_figure(report, name):
    if name in report.get("figures", {}):
        return report["figures"][name]
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            figure = check["figures"][name]
            return figure["value"] if isinstance(figure, dict) else figure
    return None


# Sign-off gives no TNS figure. Each slack item that fails says how many
# endpoints miss and by how much in all, and an item that passes has none,
# so its register and output items together give the TNS of a check.
def signoff_tns(report, check, corner):
    items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    total = 0.0
    for name in (f"{check}/{MODE}/{corner}", f"output_{check}/{MODE}/{corner}"):
        if name not in items:
            return None
        if items[name]["status"] == "pass":
            continue
        match = re.search(r"by (-?[0-9.e+-]+) ns in all", items[name].get("text", ""))
        if not match:
            return None
        total -= float(match.group(1)) * 1000.0
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("figures", nargs="+", help="flat timing figures, one file a corner")
    args = parser.parse_args()

    lines = []
    failed = 0

    def record(name, passed, flat, signoff, tolerance, note=""):
        nonlocal failed
        failed += not passed
        line = f"{'PASS' if passed else 'FAIL'} {name} flat={flat} signoff={signoff} tolerance={tolerance}"
        lines.append(line)
        print(line + (f"  ({note})" if note else ""))

    report = None
    if not Path(args.report).is_file():
        print(f"no sign-off report at {args.report}")
    else:
        report = json.loads(Path(args.report).read_text())
        if report.get("early"):
            print(f"{args.report} comes from an early run, which has no slack")
            report = None

    for path in args.figures:
        corner = re.search(r"_([A-Z]+)\.txt$", path).group(1)
        flat = read_figures(path) if Path(path).is_file() else {}
        if flat:
            print(f"{corner}: {flat.get('parasitics', 'unknown parasitics')}, "
                  f"{flat.get('unannotated_drivers', '?')} unannotated drivers")
        else:
            print(f"{corner}: no flat timing figures in {path}")

        for check, name, figure in (("setup", "setup_wns", "setup_wns_ps"), ("hold", "hold_whs", "hold_whs_ps")):
            mine = float(flat[figure]) if figure in flat else None
            theirs = None
            if report is not None:
                value = signoff_figure(report, f"{check}_slack_{MODE}_{corner}_ns")
                theirs = None if value is None else float(value) * 1000.0
            if mine is None or theirs is None:
                record(f"{name}_{corner}", False, "missing" if mine is None else f"{mine:.1f}",
                       "missing" if theirs is None else f"{theirs:.1f}", TOLERANCE_PS)
                continue
            record(f"{name}_{corner}", abs(mine - theirs) <= TOLERANCE_PS, f"{mine:.1f}", f"{theirs:.1f}",
                   TOLERANCE_PS, "ps")

        for check in ("setup", "hold"):
            mine = float(flat[f"{check}_tns_ps"]) if f"{check}_tns_ps" in flat else None
            theirs = signoff_tns(report, check, corner) if report is not None else None
            if mine is None or theirs is None:
                record(f"{check}_tns_{corner}", False, "missing" if mine is None else f"{mine:.1f}",
                       "missing" if theirs is None else f"{theirs:.1f}", TOLERANCE_PS)
                continue
            tolerance = max(TOLERANCE_PS, TNS_SHARE * max(abs(mine), abs(theirs)))
            record(f"{check}_tns_{corner}", abs(mine - theirs) <= tolerance, f"{mine:.1f}", f"{theirs:.1f}",
                   f"{tolerance:.1f}", "ps")

    verdict = "FLAT TIMING FAIL" if failed else "FLAT TIMING PASS"
    print(verdict)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines + [verdict]) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
