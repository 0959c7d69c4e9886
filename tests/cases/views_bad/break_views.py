import re
import shutil
import sys
from pathlib import Path

SHIFT_PS = 20.0
SHIFTED_PORT = "halo_e_tx_data[5]"
DROPPED_PIN = "out_valid"
BAND_LAYER = "M7"


# CLOCK-TO-OUTPUT ARC SHIFTED
def shift_arc(text):
    start = text.find(f'pin("{SHIFTED_PORT}")')
    if start < 0:
        sys.exit(f"views bad case: the model has no pin {SHIFTED_PORT}")
    end = text.find("\n    pin(", start + 1)
    group = text[start:end]
    arc = group.find("timing_type : rising_edge;")
    if arc < 0:
        sys.exit(f"views bad case: {SHIFTED_PORT} has no clock-to-output arc")
    count = 0

    def shifted(match):
        nonlocal count
        count += 1
        values = [f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(",")]
        return f'{match.group(1)}values("{",".join(values)}")'

    doctored = re.sub(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?)values\("([^"]*)"\)',
                      shifted, group[arc:])
    if count != 2:
        sys.exit(f"views bad case: found {count} delay tables on {SHIFTED_PORT}, not 2")
    return text[:start] + group[:arc] + doctored + text[end:]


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
    (bad / "sce_ss.lib").write_text(shift_arc((good / "sce_ss.lib").read_text()))
    (bad / "sce.lef").write_text(break_abstract((good / "sce.lef").read_text()))
    shutil.copy(good / "sce_pins.csv", bad / "sce_pins.csv")
    print(f"views bad case: {SHIFTED_PORT} clock-to-output +{SHIFT_PS:.0f} ps at SS, pin {DROPPED_PIN} dropped, "
          f"west half of {BAND_LAYER} obstructed, in {bad}")


if __name__ == "__main__":
    main()
