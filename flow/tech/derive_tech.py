#!/usr/bin/env python3
import os
import re
import sys

TOP_LAYER = "M7"
MUST_GO = ("M8", "M9", "V7", "V8")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
KLAYOUT_TECH = "KLayout/asap7.lyt"


def read(path):
    with open(path, encoding="ascii", newline="") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", encoding="ascii", newline="") as handle:
        handle.write(text)


def fail(message):
    sys.exit("derive_tech: " + message)


def word_pattern(names):
    return re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")


# TECH LEF

def lef_pieces(text):
    lines = text.splitlines(keepends=True)
    start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    pieces = []
    i = 0
    while i < len(lines):
        match = start.match(lines[i])
        if not match:
            pieces.append(("text", None, lines[i]))
            i += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        j = i + 1
        while j < len(lines) and not end.match(lines[j]):
            j += 1
        if j == len(lines):
            fail(f"{kind} {name} has no END")
        pieces.append((kind, name, "".join(lines[i:j + 1])))
        i = j + 1
    return pieces


def lef_layers(text, layer_type=None):
    return [name for kind, name, body in lef_pieces(text)
            if kind == "LAYER"
            and (layer_type is None or re.search(rf"^\s*TYPE\s+{layer_type}\s*;", body, re.M))]


def lef_block_goes(kind, name, body, removed):
    if kind == "LAYER":
        return name in removed
    return bool(word_pattern(removed).search(body))


def derive_lef(text, removed):
    kept = []
    dropping = False
    for kind, name, body in lef_pieces(text):
        if kind != "text":
            dropping = lef_block_goes(kind, name, body, removed)
            if not dropping:
                kept.append(body)
            continue
        # The blank lines after a dropped block go with it.
        if dropping and body.strip() == "":
            continue
        dropping = False
        kept.append(body)
    return "".join(kept)


def check_lef(kit, derived, removed):
    kit_blocks = [p for p in lef_pieces(kit) if p[0] != "text"]
    derived_blocks = [p for p in lef_pieces(derived) if p[0] != "text"]
    if derived_blocks != [p for p in kit_blocks if not lef_block_goes(*p, removed)]:
        fail("tech LEF definitions differ from the kit's beyond the removed ones")
    kit_text = [p[2] for p in lef_pieces(kit) if p[0] == "text" and p[2].strip()]
    derived_text = [p[2] for p in lef_pieces(derived) if p[0] == "text" and p[2].strip()]
    if derived_text != kit_text:
        fail("tech LEF text between definitions differs from the kit's")
    if lef_layers(derived, "ROUTING")[-1] != TOP_LAYER:
        fail(f"{TOP_LAYER} is not the top routing layer")


# TRACKS AND RC

def drop_lines_naming(text, removed):
    pattern = word_pattern(removed)
    return "".join(line for line in text.splitlines(keepends=True) if not pattern.search(line))


# EXTRACTION RULES

def rcx_split(text):
    header, records, tail = [], [], []
    for line in text.splitlines(keepends=True):
        if line.startswith("Metal "):
            records.append([line])
        elif line.startswith("END DensityModel") or tail:
            tail.append(line)
        elif records:
            records[-1].append(line)
        else:
            header.append(line)
    return "".join(header), ["".join(r) for r in records], "".join(tail)


def rcx_levels(record):
    tokens = record.split("\n", 1)[0].split()
    levels = [int(tokens[1])]
    for i, token in enumerate(tokens[2:-1], start=2):
        if token in ("RESOVER", "OVER", "UNDER", "DIAGUNDER"):
            levels.append(int(tokens[i + 1]))
    return levels


def derive_rcx(text, top_level):
    header, records, tail = rcx_split(text)
    header, count = re.subn(r"^LayerCount\s+\d+", f"LayerCount {top_level}", header, flags=re.M)
    if count != 1:
        fail("no LayerCount line in the extraction rules")
    kept = [r for r in records if max(rcx_levels(r)) <= top_level]
    return header + "".join(kept) + tail


def check_rcx(kit, derived, top_level):
    kit_header, kit_records, kit_tail = rcx_split(kit)
    header, records, tail = rcx_split(derived)
    if not re.search(rf"^LayerCount {top_level}\s*$", header, re.M):
        fail("extraction rules layer count does not match the derived stack")
    without_count = re.compile(r"^LayerCount.*$", re.M)
    if without_count.sub("", header) != without_count.sub("", kit_header) or tail != kit_tail:
        fail("extraction rules header or tail differs from the kit's")
    if records != [r for r in kit_records if max(rcx_levels(r)) <= top_level]:
        fail("extraction rules differ from the kit's beyond the removed levels")


# KLAYOUT TECHNOLOGY

def derive_lyt(text, removed, lef_path, base_path):
    pattern = word_pattern(removed)

    def layer_map(match):
        entries = [e for e in re.findall(r"'[^']*'", match.group(1))
                   if e.strip("'").split(":")[0].strip().split(".")[0] not in removed]
        return "<layer-map>layer_map(" + ";".join(entries) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.*?)\)</layer-map>", layer_map, text)
    text = "".join(line for line in text.splitlines(keepends=True)
                   if not (re.search(r"<(connection|symbols)>", line) and pattern.search(line)))
    text = re.sub(r"<lef-files>.*?</lef-files>", f"<lef-files>{lef_path}</lef-files>", text)
    return re.sub(r"<base-path>.*?</base-path>", f"<base-path>{base_path}</base-path>", text)


# MAIN

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: derive_tech.py PLATFORM_DIR OUTPUT_DIR")
    platform, output = sys.argv[1], sys.argv[2]
    os.makedirs(output, exist_ok=True)

    # Every layer above M7 goes, V9 and Pad too: left in, V9 would sit on M7
    # without a via, and the router's track assignment crashes on M7 wires.
    kit_lef = read(os.path.join(platform, TECH_LEF))
    kit_layers = lef_layers(kit_lef)
    removed = kit_layers[kit_layers.index(TOP_LAYER) + 1:]
    if not set(MUST_GO) <= set(removed):
        fail("the kit's layer order is not the one expected")

    lef = derive_lef(kit_lef, removed)
    check_lef(kit_lef, lef, removed)
    lef_out = os.path.join(output, os.path.basename(TECH_LEF))
    write(lef_out, lef)

    for name in (TRACKS, SET_RC):
        text = read(os.path.join(platform, name))
        write(os.path.join(output, os.path.basename(name)), drop_lines_naming(text, removed))

    top_level = lef_layers(lef, "ROUTING").index(TOP_LAYER) + 1
    kit_rcx = read(os.path.join(platform, RCX_RULES))
    rcx = derive_rcx(kit_rcx, top_level)
    check_rcx(kit_rcx, rcx, top_level)
    write(os.path.join(output, RCX_RULES), rcx)

    # KLayout reads a relative LEF path from the layout's folder. The LEF is
    # named without a folder, so that the file holds no path of the build
    # folder and a copy of the folder reads its own LEF beside the layout.
    kit_lyt = read(os.path.join(platform, KLAYOUT_TECH))
    base_path = os.path.abspath(os.path.join(platform, os.path.dirname(KLAYOUT_TECH))) + "/"
    lyt = derive_lyt(kit_lyt, removed, os.path.basename(lef_out), base_path)
    write(os.path.join(output, os.path.basename(KLAYOUT_TECH)), lyt)

    # CHECKS
    pattern = word_pattern(removed)
    for name in (TECH_LEF, TRACKS, SET_RC, KLAYOUT_TECH):
        found = sorted(set(pattern.findall(read(os.path.join(output, os.path.basename(name))))))
        if found:
            fail(f"{os.path.basename(name)} still names {' '.join(found)}")
    print(f"derive_tech: removed {' '.join(removed)}, routing {' '.join(lef_layers(lef, 'ROUTING'))}")


if __name__ == "__main__":
    main()
