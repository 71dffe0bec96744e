"""Power by group of the top, from the power figures of the sign-off runs of both levels.

Usage: power_groups.py TOP_REPORT BANK_REPORT [BANKS]
TOP_REPORT and BANK_REPORT are the report.json files of the top's and the bank's sign-off runs.
A whole sign-off run counts each of the BANKS copies (default 4) at the bank run's power_mw in its
macro group. A run of the power check alone charges them nothing, and they are added here. Fails
when a file or a figure is missing, or when the groups do not add up to the top's power_mw.
"""
import json
import sys


def figure(report, path, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"{path}: no figure {name}")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    top_path, bank_path = sys.argv[1], sys.argv[2]
    banks = int(sys.argv[3]) if len(sys.argv) == 4 else 4
    reports = []
    for path in (top_path, bank_path):
        try:
            with open(path) as source:
                reports.append(json.load(source))
        except (OSError, ValueError) as error:
            sys.exit(f"{path}: {error}")
    top, bank = reports

    total = figure(top, top_path, "power_mw")
    clock = figure(top, top_path, "clock_power_mw")
    macros = figure(top, top_path, "macro_power_mw")
    logic = figure(top, top_path, "sequential_power_mw") + figure(top, top_path, "combinational_power_mw")
    pads = figure(top, top_path, "pad_power_mw")
    bank_power = figure(bank, bank_path, "power_mw")

    # The top's own groups must add up to its total, or a group is missing.
    own = clock + macros + logic + pads
    if abs(own - total) > 0.001 * total:
        sys.exit(f"groups add up to {own:.3f} mW, the top's power_mw is {total:.3f} mW")

    # The banks are in the macro group when the run charged them, and the SRAMs alone are far
    # below one bank.
    charged = macros >= banks * bank_power * 0.99
    srams = macros - banks * bank_power if charged else macros
    rows = [
        ("clock network", clock),
        (f"{banks} banks at {bank_power:.3f} mW", banks * bank_power),
        ("SRAMs", srams),
        ("top logic and wires", logic + pads),
    ]
    for name, value in rows:
        print(f"{name:<32} {value:8.2f} mW")
    print(f"{'total':<32} {total if charged else total + banks * bank_power:8.2f} mW")
    print(f"{'switching (wires and pins)':<32} {figure(top, top_path, 'switching_power_mw'):8.2f} mW of the top's own")


if __name__ == "__main__":
    main()
