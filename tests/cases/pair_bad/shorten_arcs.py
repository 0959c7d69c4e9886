import re
import sys
from pathlib import Path

SHORTEN_PS = 150.0
SHORTENED = re.compile(r"^halo_e_(tx_data\[\d+\]|tx_valid|rx_credit)$")
PIN = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TIMING = re.compile(r"\btiming\s*\(\s*\)\s*\{")
DELAY_VALUES = re.compile(r"\bcell_(?:rise|fall)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("pair bad case: a group of the model does not close")


# Every clock-to-output table on the east edge comes 150 ps earlier, more
# than the hold slack of the west-to-east link at FF. Outputs tied to a
# constant have no arc and are passed over.
def shorten(group, name):
    count = 0

    def shortened_values(match):
        nonlocal count
        count += 1
        values = [float(value) - SHORTEN_PS for value in NUMBER.findall(match.group(1))]
        if not values or min(values) < 0:
            sys.exit(f"pair bad case: a delay table of {name} is empty or would become negative")
        numbers = iter(values)
        content = NUMBER.sub(lambda _: f"{next(numbers):.5f}", match.group(1))
        return match.group(0)[:match.start(1) - match.start(0)] + content + ")"

    pieces = []
    position = 0
    for timing in TIMING.finditer(group):
        if timing.start() < position:
            continue
        end = group_end(group, timing.end() - 1)
        body = group[timing.start():end]
        if re.search(r"\btiming_type\s*:\s*rising_edge\s*;", body):
            body = DELAY_VALUES.sub(shortened_values, body)
        pieces += [group[position:timing.start()], body]
        position = end
    pieces.append(group[position:])
    return "".join(pieces), count


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if not source.is_file():
        sys.exit(f"pair bad case: {source} does not exist")
    text = source.read_text()
    pieces = []
    position = 0
    pins = 0
    tables = 0
    for match in PIN.finditer(text):
        if not SHORTENED.match(match.group(1)) or match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        group, count = shorten(text[match.start():end], match.group(1))
        pieces += [text[position:match.start()], group]
        position = end
        pins += count > 0
        tables += count
    if pins < 100:
        sys.exit(f"pair bad case: only {pins} east outputs have a clock-to-output arc")
    pieces.append(text[position:])
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(pieces))
    print(f"pair bad case: {tables} clock-to-output tables of {pins} outputs in {target} shortened by {SHORTEN_PS:g} ps")


if __name__ == "__main__":
    main()
