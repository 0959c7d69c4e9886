import argparse
import csv
import sys
from pathlib import Path

import odb

EDGES = ("south", "east", "north", "west")


def edge_of(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    return None


def main():
    parser = argparse.ArgumentParser(description="Writes the pin-order file of the block from its database.")
    parser.add_argument("database", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.database.is_file():
        sys.exit(f"pin order: {args.database} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.database))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Offsets run from the west end of the south and north edges and from the
    # south end of the west and east edges, to the centre of the pin.
    rows = []
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            problems.append(f"{name} has {len(boxes)} pin shapes, not one")
            continue
        box = boxes[0]
        edge = edge_of(box, die)
        if edge is None:
            problems.append(f"{name} lies on no edge")
            continue
        if edge in ("south", "north"):
            offset = (box.xMin() + box.xMax()) / 2 - die.xMin()
            width = box.xMax() - box.xMin()
        else:
            offset = (box.yMin() + box.yMax()) / 2 - die.yMin()
            width = box.yMax() - box.yMin()
        rows.append((EDGES.index(edge), offset, name, bterm.getIoType().lower(), edge,
                     box.getTechLayer().getName(), width))

    if problems:
        for problem in problems:
            print(f"pin order: {problem}")
        sys.exit(f"pin order: {len(problems)} problems, no file written")

    rows.sort()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "offset_um", "layer", "width_um"])
        for _, offset, name, direction, edge, layer, width in rows:
            writer.writerow([name, direction, edge, f"{offset / dbu:.3f}", layer, f"{width / dbu:.3f}"])
    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGES}
    print(f"pin order: {len(rows)} pins ({', '.join(f'{count} {edge}' for edge, count in counts.items())}) in {args.output}")


if __name__ == "__main__":
    main()
