import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PORT = re.compile(r"\boutput\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)")
MODULE = re.compile(r"\bmodule\s+(\S+?)\s*[(#;]")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()
    if position != len(text):
        raise ValueError(f"unreadable netlist text near: {text[position:position + 60]!r}")


def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in text.split("endmodule")[:-1]:
            module = MODULE.search(chunk)
            if not module:
                continue
            names = set()
            for match in OUTPUT_PORT.finditer(chunk):
                for name in match.group(1).split(","):
                    name = name.strip()
                    if name in ("input", "output", "inout"):
                        break
                    names.add(name)
            outputs[module.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, path, top="smem"):
        with open(path) as handle:
            self.text = handle.read()
        self.top = top
        self.module = None
        self.ports = {}        # name -> direction, for every port bit
        self.instances = {}    # name -> (master, {pin: net or list of nets})
        self.aliases = {}      # assigned net -> source net
        self._parse()
        if self.module is None:
            raise ValueError(f"{path} has no module {top}")

    # PARSING
    def _parse(self):
        stream = list(tokens(self.text))
        index = 0
        statement = []
        inside = False
        while index < len(stream):
            kind, value = stream[index]
            index += 1
            if value == "module":
                inside = stream[index][1] == self.top
                while stream[index][1] != ";":
                    index += 1
                index += 1
                continue
            if value == "endmodule":
                if inside:
                    self.module = self.top
                    break
                continue
            if not inside:
                continue
            if value == ";":
                self._statement(statement)
                statement = []
                continue
            statement.append((kind, value))

    def _statement(self, statement):
        if not statement:
            return
        head = statement[0][1]
        if head in ("input", "output", "inout"):
            self._declaration(head, statement[1:])
        elif head == "assign":
            equal = [value for _, value in statement].index("=")
            left = self._nets(statement[1:equal])
            right = self._nets(statement[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        else:
            self._instance(statement)

    def _declaration(self, direction, statement):
        values = [value for _, value in statement]
        low = high = None
        if values and values[0] == "[":
            close = values.index("]")
            high, low = int(values[1]), int(values[3])
            values = values[close + 1:]
        for name in values:
            if name == ",":
                continue
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index][1] == ".":
                pin = statement[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    value = statement[end][1]
                    if value in "({":
                        depth += 1
                    elif value in ")}":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = self._nets(statement[start:end])
                if nets:
                    pins[pin] = nets[0] if len(nets) == 1 and statement[start][1] != "{" else nets
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    def _nets(self, part):
        nets = []
        index = 0
        while index < len(part):
            kind, value = part[index]
            if kind in ("name", "escaped", "constant"):
                if index + 3 < len(part) and part[index + 1][1] == "[" and part[index + 3][1] == "]":
                    nets.append(f"{value}[{part[index + 2][1]}]")
                    index += 4
                    continue
                nets.append(value)
            index += 1
        return nets

    # CONNECTIVITY
    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self, outputs):
        self.drivers = {}
        self.loads = {}
        self.missing = set()
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                self.missing.add(master)
                continue
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    net = self.resolve(net)
                    if pin in outputs[master]:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    # Physical cells without pins get empty modules; any other cell without a
    # model stops the run.
    def write_stubs(self, path):
        with open(path, "w") as handle:
            for master in sorted(self.missing):
                if any(pins for used, pins in self.instances.values() if used == master):
                    raise ValueError(f"no model for {master}")
                handle.write(f"module {master};\nendmodule\n")

    def driver(self, net):
        return self.drivers.get(self.resolve(net))

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.resolve(net)


# COPIES
def reconnect(text, name, pin, net):
    escaped = re.escape(name) + (r"\s" if name.startswith("\\") else r"\b")
    match = re.search(r"^\s*\S+\s+" + escaped + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise KeyError(name)
    end = text.index(";", match.end()) + 1
    statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin), f".{pin}({net} )", text[match.start():end])
    if count != 1:
        raise KeyError(f"{name}.{pin}")
    return text[:match.start()] + statement + text[end:]
