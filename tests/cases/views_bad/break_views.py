import re
import shutil
import sys
from pathlib import Path

SHIFT_PS = 20.0
LATE_PORT = "halo_e_tx_data[5]"
EARLY_PORT = "halo_w_tx_data[5]"
DROPPED_PIN = "out_valid"
BAND_LAYER = "M7"


# CLOCK-TO-OUTPUT ARCS SHIFTED
# A pin's first clock-to-output group holds its latest rise and fall, and the
# next two its earliest rise and earliest fall.
def shift_arcs(text, port, groups, shift):
    pin = re.search(rf'pin\s*\(\s*"{re.escape(port)}"\s*\)', text)
    if pin is None:
        sys.exit(f"views bad case: the model has no pin {port}")
    following = re.compile(r"\n\s*pin\s*\(").search(text, pin.end())
    end = following.start() if following else len(text)
    starts = [match.start() for match in re.finditer(r"timing_type : rising_edge;", text[pin.end():end])]
    if len(starts) != 3:
        sys.exit(f"views bad case: {port} has {len(starts)} clock-to-output groups, not 3")
    first = pin.end() + starts[groups[0]]
    last = text.find("timing ()", pin.end() + starts[groups[-1]], end)
    last = end if last < 0 else last
    count = 0

    def shifted(match):
        nonlocal count
        count += 1
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + shift:.3f}", match.group(2))
        return f"{match.group(1)}values ({values});"

    doctored = re.sub(r'((?:cell_rise|cell_fall)\s*\(\w+\)\s*\{\s*(?:index_\d\s*\("[^"]*"\);\s*)*)values\s*\(([^;]*)\);',
                      shifted, text[first:last])
    if count != 2:
        sys.exit(f"views bad case: found {count} delay tables on {port}, not 2")
    return text[:first] + doctored + text[last:]


# PIN DROPPED AND WEST BAND CLOSED
def break_abstract(text):
    pin = re.search(rf"  PIN {re.escape(DROPPED_PIN)}\n.*?  END {re.escape(DROPPED_PIN)}\n", text, re.S)
    if pin is None:
        sys.exit(f"views bad case: the abstract has no pin {DROPPED_PIN}")
    text = text[:pin.start()] + text[pin.end():]
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    layer = re.search(rf"\n    LAYER {BAND_LAYER} ;\n", text[text.index("  OBS"):])
    if size is None or layer is None:
        sys.exit(f"views bad case: the abstract has no SIZE or no {BAND_LAYER} obstruction")
    position = text.index("  OBS") + layer.end()
    return text[:position] + f"     RECT  0 0 {float(size.group(1)) / 2:.3f} {size.group(2)} ;\n" + text[position:]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_views.py GOOD_VIEWS BAD_VIEWS")
    good, bad = Path(sys.argv[1]), Path(sys.argv[2])
    bad.mkdir(parents=True, exist_ok=True)
    model = shift_arcs((good / "sce_ss.lib").read_text(), LATE_PORT, [0], SHIFT_PS)
    (bad / "sce_ss.lib").write_text(shift_arcs(model, EARLY_PORT, [1, 2], -SHIFT_PS))
    (bad / "sce.lef").write_text(break_abstract((good / "sce.lef").read_text()))
    shutil.copy(good / "sce_pins.csv", bad / "sce_pins.csv")
    print(f"views bad case: latest clock-to-output of {LATE_PORT} +{SHIFT_PS:.0f} ps and earliest of {EARLY_PORT} "
          f"-{SHIFT_PS:.0f} ps at SS, pin {DROPPED_PIN} dropped, west half of {BAND_LAYER} obstructed, in {bad}")


if __name__ == "__main__":
    main()
