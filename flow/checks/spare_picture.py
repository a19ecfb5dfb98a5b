"""Draws the die, the SRAMs and every spare cell of a DEF into a PNG."""
import argparse
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per um
SRAM_SIZE = (16.72, 84.0)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    units = die = None
    srams, spares = [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            else:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, cell, x, y = match.groups()
                if cell == "fakeram_256x128":
                    srams.append((int(x), int(y)))
                elif name.startswith("spare_"):
                    spares.append((name, int(x), int(y), "SDFH" in cell))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if not srams or not spares:
        sys.exit(f"{path}: {len(srams)} SRAMs and {len(spares)} spare cells found")
    return units, die, srams, spares


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--used", nargs="*", default=[],
                        help="files naming the spares that a metal change took (words spare_N_*, commas apart too)")
    args = parser.parse_args()
    units, die, srams, spares = read_def(args.def_path)
    used = set()
    for path in args.used:
        with open(path) as handle:
            for word in re.split(r"[\s,]+", handle.read()):
                if re.match(r"spare_\d+_", word):
                    used.add(word)
    unknown = used - {name for name, _, _, _ in spares}
    if unknown:
        sys.exit(f"{len(unknown)} used spares are not in the DEF: {' '.join(sorted(unknown))}")
    width = int(die[0] / units * SCALE) + 1
    height = int(die[1] / units * SCALE) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def box(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for x, y in srams:
        box(x / units * SCALE, y / units * SCALE, (x / units + SRAM_SIZE[0]) * SCALE,
            (y / units + SRAM_SIZE[1]) * SCALE, (150, 200, 110))
    # Used spares are drawn last and larger, in yellow
    for name, x, y, flop in sorted(spares, key=lambda spare: spare[0] in used):
        if name in used:
            colour, size = (255, 230, 40), 3
        else:
            colour, size = ((80, 200, 255) if flop else (255, 70, 70)), 1
        box(x / units * SCALE - size, y / units * SCALE - size, x / units * SCALE + size + 1, y / units * SCALE + size + 1, colour)
    write_png(args.png, pixels, width, height)
    print(f"{args.png}: {len(srams)} SRAMs, {len(spares)} spare cells, {len(used)} of them used, {width} x {height} pixels")


if __name__ == "__main__":
    main()
