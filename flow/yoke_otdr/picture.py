import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import picture  # noqa: E402

UNITS = [
    ("u_canceller", 0x1f77b4),
    ("u_averager", 0xff7f0e),
    ("u_bcast", 0x2ca02c),
    ("u_corr_seq", 0xd62728),
    ("u_code_store", 0x9467bd),
    ("u_probe", 0x8c564b),
    ("u_trace_acc", 0xe377c2),
    ("u_trace_store", 0x17becf),
    ("u_sample_in", 0xbcbd22),
    ("u_ahb_slave", 0x393b79),
    ("u_cdc_bridge", 0x6b6ecf),
    ("u_regs", 0xffbb78),
    ("u_power_ctrl", 0x98df8a),
    ("u_mbist", 0xff9896),
    ("synchronizers", 0xc49c94),
    ("clamps", 0x637939),
    ("clock tree", 0x000000),
    ("repair and hold buffers", 0xad494a),
    ("eco cells", 0xe7298a),
    ("tie cells", 0xdbdb8d),
    ("spare cells", 0x17e85f),
]
UNIT_NAMES = tuple(label for label, colour in UNITS if label.startswith("u_"))


def top_class(name, master):
    common = picture.common_class(name, master)
    if common:
        return common, "stop"
    if picture.REPAIR.match(name):
        return "repair and hold buffers", "through"
    if re.match(r"eco\d*_", name):
        return "eco cells", "through"
    if re.match(r"g_bank\[\d\]\.u_clamp\.", name):
        return "clamps", "unit"
    if re.match(r"u_\w+_sync\.", name):
        return "synchronizers", "unit"
    unit = name.split(".")[0]
    if unit in UNIT_NAMES:
        return unit, "unit"
    return None, "unit"


def macro_label(name, master):
    index = re.search(r"g_macro\[(\d+)\]", name)
    unit = name.split(".")[0]
    return f"{unit} {index.group(1)}" if index else unit


if __name__ == "__main__":
    definition, png = sys.argv[1:3]
    lefs = [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    counts = picture.draw(definition, png, lefs, UNITS, top_class, macro_label,
                          int(os.environ.get("PICTURE_WIDTH", "1600")))
    print(", ".join(f"{label or 'other logic'} {count}" for label, count in counts.most_common()))
