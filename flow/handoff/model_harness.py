import argparse
import re

from liberty import fail, only_cell, pins, read_liberty

SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist that wires each pin of the model to a port.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="smem")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, cell = only_cell(read_liberty(args.lib), args.lib, args.cell)
    ports = {}
    for pin in pins(cell):
        if pin.name in SUPPLIES:
            continue
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            fail(f"pin {pin.name} has direction {direction}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        entry = ports.setdefault(name, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            fail(f"bus {name} mixes directions")
        if bit is not None:
            entry["bits"].append(bit)

    declarations = []
    connections = []
    for name, entry in ports.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} {width}{name};")
        connections.append(f"    .{name}({name})")
    with open(args.out, "w") as handle:
        handle.write(f"module {args.cell}_harness ({', '.join(ports)});\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write(f"  {args.cell} u_{args.cell} (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


if __name__ == "__main__":
    main()
