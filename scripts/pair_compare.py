import argparse
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
GATED_CORNERS = ("ss", "ff")
LINKS = ("west_to_east", "east_to_west")
CHECKS = ("setup", "hold")
SIDES = ("model", "flat")


class FiguresError(Exception):
    pass


# FIGURES
# A path line names the link, the joined net, the sender's and the
# receiver's pin, the receiver's load count, then for setup and for hold the
# slack with the path's start and end, or none where no path is timed.
def read_figures(path, side, corner):
    if not path.is_file():
        raise FiguresError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["side", side, "corner", corner]:
        raise FiguresError(f"{path} does not start with the {side} side at {corner}")
    header = lines[0].split()
    if len(header) != 6 or header[4] != "skew_ps":
        raise FiguresError(f"{path} has no skew in its first line")
    paths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 15 or fields[0] != "path" or fields[5] != "loads" or fields[7] != "setup" or fields[11] != "hold":
            raise FiguresError(f"{path}:{number}: cannot read '{line[:80]}'")
        link, net = fields[1], fields[2]
        if link not in LINKS:
            raise FiguresError(f"{path}:{number}: unknown link {link}")
        record = {"link": link, "sender": fields[3], "receiver": fields[4]}
        for check, position in (("setup", 8), ("hold", 12)):
            slack = fields[position]
            try:
                record[check] = None if slack == "none" else float(slack)
            except ValueError:
                raise FiguresError(f"{path}:{number}: slack '{slack}' is not a number")
            record[f"{check}_path"] = (fields[position + 1], fields[position + 2])
        paths[net] = record
    if not paths:
        raise FiguresError(f"{path} lists no halo path")
    return float(header[5]), paths


def net_order(record, net):
    name, _, bit = net.partition("[")
    return LINKS.index(record["link"]), name, int(bit.rstrip("]") or -1)


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def difference_text(model, flat):
    return "-" if model is None or flat is None else f"{model - flat:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compares the halo paths of two abutted copies, models against flat.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "MODEL", "FLAT"),
                        help="a corner with its model and flat figures")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    results = []
    tables = []
    failed = 0

    def record(passed, item, text):
        nonlocal failed
        failed += not passed
        line = f"{'PASS' if passed else 'FAIL'} {item} {text}"
        results.append(line)
        print(line)

    for corner, model_path, flat_path in args.corner:
        tag = corner.upper()
        figures = {}
        for side, path in zip(SIDES, (Path(model_path), Path(flat_path))):
            try:
                figures[side] = read_figures(path, side, corner)
            except FiguresError as error:
                record(False, f"figures {side} {tag}", f"missing ({error})")
        if len(figures) < 2:
            continue
        (model_skew, model), (flat_skew, flat) = figures["model"], figures["flat"]
        if model_skew != flat_skew:
            record(False, f"skew {tag}", f"model={model_skew:g} flat={flat_skew:g}")
            continue
        if set(model) != set(flat):
            missing = sorted(set(model) ^ set(flat))
            record(False, f"paths {tag}", f"{len(missing)} nets are on one side only, such as {missing[0]}")
            continue

        # PATH BY PATH
        tables.append(f"{tag}, skew {model_skew:g} ps, slacks in ps")
        tables.append(f"{'link':<13} {'net':<28} {'setup model':>11} {'flat':>8} {'apart':>7} "
                      f"{'hold model':>11} {'flat':>8} {'apart':>7}  flat setup path")
        worst = {}
        apart = {}
        one_sided = {}
        untimed = 0
        for net in sorted(model, key=lambda name: net_order(model[name], name)):
            ours, theirs = model[net], flat[net]
            link = ours["link"]
            tables.append(f"{link:<13} {net:<28} {slack_text(ours['setup']):>11} {slack_text(theirs['setup']):>8} "
                          f"{difference_text(ours['setup'], theirs['setup']):>7} "
                          f"{slack_text(ours['hold']):>11} {slack_text(theirs['hold']):>8} "
                          f"{difference_text(ours['hold'], theirs['hold']):>7}  "
                          f"{theirs['setup_path'][0]} -> {theirs['setup_path'][1]}")
            for check in CHECKS:
                key = (link, check)
                mine, reference = ours[check], theirs[check]
                if mine is None and reference is None:
                    untimed += 1
                    continue
                if mine is None or reference is None:
                    one_sided.setdefault(key, []).append(f"{net} model={slack_text(mine)} flat={slack_text(reference)}")
                    continue
                difference = mine - reference
                if abs(difference) > TOLERANCE_PS:
                    apart.setdefault(key, []).append((difference, net, mine, reference))
                for side, value in (("model", mine), ("flat", reference), ("difference", difference)):
                    measure = abs(value) if side == "difference" else -value
                    if (*key, side) not in worst or measure > worst[(*key, side)][0]:
                        worst[(*key, side)] = (measure, value, net)
        tables.append("")
        if untimed:
            print(f"{tag}: {untimed} checks on nets that neither side times (halo bits that reach no register)")

        # WORST SLACK AND AGREEMENT BY LINK
        for link in LINKS:
            for check in CHECKS:
                key = (link, check)
                if key in one_sided:
                    record(False, f"paths {link} {tag} {check}",
                           f"{len(one_sided[key])} nets are timed on one side only, such as {one_sided[key][0]}")
                if (*key, "model") not in worst:
                    record(False, f"{check} {link} {tag}", "no timed path")
                    continue
                _, model_slack, model_net = worst[(*key, "model")]
                _, flat_slack, flat_net = worst[(*key, "flat")]
                _, difference, difference_net = worst[(*key, "difference")]
                text = f"model={model_slack:.1f} ({model_net}) flat={flat_slack:.1f} ({flat_net})"
                if corner in GATED_CORNERS:
                    record(model_slack >= 0 and flat_slack >= 0, f"{check} {link} {tag}", text)
                else:
                    line = f"INFO {check} {link} {tag} {text}"
                    results.append(line)
                    print(line)
                if key in apart:
                    largest = max(apart[key], key=lambda entry: abs(entry[0]))
                    record(False, f"agreement {link} {tag} {check}",
                           f"{len(apart[key])} paths differ by more than {TOLERANCE_PS:g} ps, the most "
                           f"{largest[0]:+.1f} on {largest[1]} (model={largest[2]:.1f} flat={largest[3]:.1f})")
                else:
                    record(True, f"agreement {link} {tag} {check}",
                           f"largest difference {difference:+.1f} on {difference_net}")

    verdict = "PAIR TIMING FAIL" if failed else "PAIR TIMING PASS"
    print(verdict)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(results + [verdict, ""] + tables) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
