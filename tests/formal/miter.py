#!/usr/bin/env python3
import json
import re
import sys
import tomllib
from pathlib import Path

REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}


def registers(module):
    wires = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            wires.setdefault(tuple(net["bits"]), name)
    names = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        if cell_name.startswith("$driver$"):
            names.add(re.sub(r"\[\d+:\d+\]$", "", cell_name[len("$driver$"):]))
        elif tuple(cell["connections"]["Q"]) in wires:
            names.add(wires[tuple(cell["connections"]["Q"])])
        else:
            sys.exit(f"miter.py: register cell {cell_name} has no name to refer to")
    for name, memory in module.get("memories", {}).items():
        offset = int(memory["start_offset"])
        for index in range(offset, offset + int(memory["size"])):
            names.add(f"{name}[{index}]")
    return sorted(names)


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: miter.py SCOPE.json MUTANT.toml PROPERTIES.svh OUTPUT.sv")
    mutant = tomllib.loads(Path(sys.argv[2]).read_text())
    scope = Path(mutant["scope"]).stem
    module = json.loads(Path(sys.argv[1]).read_text())["modules"][scope]
    properties = Path(sys.argv[3]).name
    miter = Path(sys.argv[4]).stem

    # PORTS
    ports = module["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]

    def declaration(name):
        width = len(ports[name]["bits"])
        return f"  input  logic [{width - 1}:0] {name}" if width > 1 else f"  input  logic {name}"

    # STATE
    # Every register starts equal in both copies. Those that the mutation may change are named
    # in the mutant's file, and every other one is asserted equal in every cycle.
    state = registers(module)
    changed = mutant.get("changed", [])
    for pattern in changed:
        if not any(matches(name, pattern) for name in state):
            sys.exit(f"miter.py: '{pattern}' names no register of {scope}")
    equal = [name for name in state if not any(matches(name, pattern) for pattern in changed)]
    macros = sorted(name[:-len(".pins")] for name in module["netnames"] if name.endswith("u_macro.pins"))

    lines = [f"module {miter} ("]
    lines.append(",\n".join(declaration(name) for name in inputs))
    lines += [");", "", "  logic init;", "", "  formal_initial u_initial (", "    .init (init)", "  );", ""]
    for copy, name in (("gold", scope), ("gate", scope + "_mutant")):
        lines.append(f"  {name} {copy} (")
        lines.append(",\n".join(["    .*"] + [f"    .{output} ()" for output in outputs]))
        lines += ["  );", ""]
    lines += [f"  `include \"{properties}\"", "", "  // OUTPUTS"]
    lines += [f"  always_comb assert (gold.{name} == gate.{name});" for name in outputs]
    lines += ["", "  // MACROS"]
    for macro in macros:
        lines.append(f"  always_comb assert (gold.{macro}.pins == gate.{macro}.pins);")
        lines.append(f"  always_comb assume (gold.{macro}.A_DOUT == gate.{macro}.A_DOUT);")
    lines += ["", "  // START STATE"]
    lines += [f"  always_comb if (init) assume (gold.{name} == gate.{name});" for name in state]
    lines += ["", "  // UNCHANGED STATE"]
    lines += [f"  always_comb assert (gold.{name} == gate.{name});" for name in equal]
    lines += ["", "endmodule"]
    Path(sys.argv[4]).write_text("\n".join(lines) + "\n")
    print(f"miter.py: {len(outputs)} outputs, {len(macros)} macros, {len(state)} registers, "
          f"{len(state) - len(equal)} of them free to differ")


if __name__ == "__main__":
    main()
