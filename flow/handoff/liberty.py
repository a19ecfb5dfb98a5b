import re
import sys

# OpenSTA writes a model one statement a line. Any other line stops the
# script rather than being skipped, and the lines that are kept are written
# back as they were read.
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


def fail(message):
    sys.exit(f"{sys.argv[0]}: {message}")


class Group:
    def __init__(self, kind, name, line=""):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.items = []

    @property
    def children(self):
        return [item for item in self.items if isinstance(item, Group)]

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def set_values(self, values):
        text = ", ".join(f"{value:.3f}" for value in values)
        for i, item in enumerate(self.items):
            if isinstance(item, tuple) and item[0] == "values":
                indent = item[1][:len(item[1]) - len(item[1].lstrip())]
                self.items[i] = ("values", f'{indent}values("{text}");')
        self.attributes["values"] = f'"{text}"'

    def remove(self, child):
        self.items.remove(child)


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or re.fullmatch(r"\s*/\*.*\*/\s*", line):
                stack[-1].items.append(("", line))
                continue
            match = GROUP.match(line)
            if match:
                group = Group(*match.groups(), line)
                stack[-1].items.append(group)
                stack.append(group)
                continue
            if line.strip() == "}":
                stack.pop()
                if not stack:
                    fail(f"{path}:{number}: unbalanced brace")
                continue
            match = COMPLEX.match(line) or SIMPLE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
            stack[-1].items.append((match.group(1), line))
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def write_liberty(root, path, header=None):
    lines = [f"/* {header} */"] if header else []

    def emit(group, depth):
        for item in group.items:
            if isinstance(item, Group):
                lines.append(item.line)
                emit(item, depth + 1)
                lines.append(item.line[:len(item.line) - len(item.line.lstrip())] + "}")
            else:
                lines.append(item[1])

    emit(root, 0)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def only_cell(root, path, cell_name):
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    units = (libraries[0].attributes.get("time_unit"), libraries[0].attributes.get("capacitive_load_unit"))
    if units != ("1ps", "1,fF"):
        fail(f"{path} is in {units}, expected ps and fF")
    cells = [cell for cell in libraries[0].groups("cell") if cell.name == cell_name]
    if len(cells) != 1:
        fail(f"{path} has no cell {cell_name}")
    return libraries[0], cells[0]


def pins(cell):
    found = []
    for group in cell.children:
        if group.kind == "bus":
            found += group.groups("pin")
        elif group.kind == "pin":
            found.append(group)
    return found
