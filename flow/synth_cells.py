import json
import sys

SLVT_LIMIT = 0.35

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def main(stat_path, report_path):
    with open(stat_path) as file:
        stat = json.load(file)
    modules = stat["modules"]
    if len(modules) != 1:
        sys.exit(f"synth_cells: expected one flat module, found {len(modules)}")
    counts = next(iter(modules.values()))["num_cells_by_type"]

    kinds = {}
    flavours = {name: 0 for name in FLAVOURS.values()}
    unknown = []
    for cell, count in counts.items():
        kind = kind_of(cell)
        kinds[kind] = kinds.get(kind, 0) + count
        if kind == "macro":
            continue
        suffix = cell.rsplit("_", 1)[-1]
        if suffix not in FLAVOURS:
            unknown.append(cell)
            continue
        flavours[FLAVOURS[suffix]] += count

    if unknown:
        sys.exit(f"synth_cells: cells of no known flavour: {', '.join(sorted(unknown))}")

    standard = sum(flavours.values())
    if standard == 0:
        sys.exit("synth_cells: the netlist has no standard cells")
    slvt_share = flavours["SLVT"] / standard

    lines = ["| item | cells |", "|---|---|"]
    lines.append(f"| standard cells | {standard} |")
    for kind in ("flop", "clock gate", "logic", "buffer", "tie"):
        lines.append(f"| {kind} | {kinds.get(kind, 0)} |")
    lines.append(f"| macro | {kinds.get('macro', 0)} |")
    for name, count in flavours.items():
        lines.append(f"| {name} | {count} ({100 * count / standard:.1f}%) |")
    verdict = "within" if slvt_share <= SLVT_LIMIT else "over"
    lines.append(f"SLVT share {100 * slvt_share:.1f}% of standard cells, {verdict} the {100 * SLVT_LIMIT:.0f}% limit")
    text = "\n".join(lines) + "\n"

    with open(report_path, "w") as file:
        file.write(text)
    print(text, end="")
    if slvt_share > SLVT_LIMIT:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
