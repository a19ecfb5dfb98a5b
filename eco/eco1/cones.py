#!/usr/bin/env python3
"""Write the logic of changed and new registers in the patched netlist as a patch for the database."""
import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
BUFFER = re.compile(r"^BUFx")


class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index, len(port["bits"]))
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for bit in cell["connections"][pin]:
                    if bit in self.drivers:
                        raise SystemExit(f"net {bit} has two drivers")
                    self.drivers[bit] = ("cell", name, pin)

    def sequential(self, name):
        return SEQUENTIAL.match(self.cells[name]["type"]) is not None

    def source(self, bit):
        """The net behind any chain of buffers."""
        while not isinstance(bit, str):
            driver = self.drivers.get(bit)
            if driver is None or driver[0] != "cell" or not BUFFER.match(self.cells[driver[1]]["type"]):
                break
            bit = self.cells[driver[1]]["connections"]["A"][0]
        return bit

    def inputs(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")


def port_bit(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database's synthesis, as JSON")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL, as JSON")
    parser.add_argument("--top", default="smem")
    parser.add_argument("--patch", required=True, help="patch for the database, one Tcl list a line")
    parser.add_argument("registers", nargs="+", help="registers whose next state the change alters")
    args = parser.parse_args()

    start = Netlist(args.start, args.top)
    patched = Netlist(args.patched, args.top)

    # CHANGED AND NEW REGISTERS
    # ABC restructures logic far from the change, so the changed registers
    # cannot be found by comparing the two netlists' gates. They are named from
    # the RTL change, and equivalence checking proves that nothing else moved.
    start_registers = {name for name in start.cells if start.sequential(name)}
    patched_registers = {name for name in patched.cells if patched.sequential(name)}
    lost = sorted(start_registers - patched_registers)
    if lost:
        raise SystemExit(f"registers missing from the patched netlist: {' '.join(lost)}")
    new_registers = sorted(patched_registers - start_registers)
    changed = []
    for name in args.registers:
        if name not in start_registers or name not in patched_registers:
            raise SystemExit(f"changed register {name} is not in both netlists")
        changed.append(("register", name, "D", 0))

    # CONES
    # Every gate between a changed input and the registers, ports and
    # constants behind it is copied, once even where cones share it. Buffers
    # are left out, since the flow buffers the database's nets itself.
    roots = [(key[1], key[2], key[3]) for key in changed]
    for name in new_registers:
        for pin in patched.inputs(name):
            if pin != "CLK":
                for index in range(len(patched.cells[name]["connections"][pin])):
                    roots.append((name, pin, index))
    copied = []
    seen = set()
    pending = [patched.cells[name]["connections"][pin][index] for name, pin, index in roots]
    while pending:
        bit = patched.source(pending.pop())
        driver = patched.drivers.get(bit) if not isinstance(bit, str) else None
        if driver is None or driver[0] != "cell" or patched.sequential(driver[1]) or driver[1] in seen:
            continue
        seen.add(driver[1])
        copied.append(driver[1])
        for pin in patched.inputs(driver[1]):
            pending.extend(patched.cells[driver[1]]["connections"][pin])

    def token(bit):
        bit = patched.source(bit)
        if isinstance(bit, str):
            return f"const {bit}"
        driver = patched.drivers.get(bit)
        if driver is None:
            raise SystemExit(f"net {bit} in a copied cone has no driver")
        if driver[0] == "port":
            return f"port {{{port_bit(driver[1], driver[2], driver[3])}}}"
        if driver[1] in seen:
            return f"net {bit}"
        return f"output {{{driver[1]}}} {driver[2]}"

    with open(args.patch, "w") as out:
        for key in changed:
            out.write(f"changed {{{key[1]}}} {key[2]}\n")
        for name in new_registers:
            out.write(f"register {{{name}}} {patched.cells[name]['type']}\n")
        for name in sorted(copied):
            out.write(f"cell {{{name}}} {patched.cells[name]['type']}\n")
        for name in sorted(copied):
            cell = patched.cells[name]
            for pin in sorted(cell["connections"]):
                bit = cell["connections"][pin][0]
                if cell["port_directions"][pin] == "output":
                    out.write(f"connect {{{name}}} {pin} net {bit}\n")
                else:
                    out.write(f"connect {{{name}}} {pin} {token(bit)}\n")
        for name, pin, index in roots:
            bit = patched.cells[name]["connections"][pin][index]
            out.write(f"connect {{{name}}} {pin} {token(bit)}\n")

    print(f"Changed registers: {len(changed)}; new registers: {len(new_registers)}; "
          f"gates copied: {len(copied)}")
    for key in changed:
        print(f"  changed {key[1]}/{key[2]}")
    for name in new_registers:
        print(f"  new {name} ({patched.cells[name]['type']})")


if __name__ == "__main__":
    main()
