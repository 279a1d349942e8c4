#!/usr/bin/env python3
"""Picture of a placed level: macros, registers and the spare cell groups."""
import argparse
import re
import struct
import zlib

SIZES = {"fakeram_256x64": (16.72, 42.0), "fre_slice": (139.536, 209.52)}


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    regions = [[int(value) / units for value in box] for box in
               re.findall(r"- \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE FENCE", text)]
    return die, cells, regions


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    arguments = parser.parse_args()
    die, cells, regions = components(arguments.def_file)
    width, height = int(die[2] * arguments.scale) + 1, int(die[3] * arguments.scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * arguments.scale)), min(height, int(y1 * arguments.scale) + 1)):
            line = height - 1 - row
            for column in range(max(0, int(x0 * arguments.scale)), min(width, int(x1 * arguments.scale) + 1)):
                pixels[(line * width + column) * 3:(line * width + column) * 3 + 3] = bytes(colour)

    # Macros dark red, fences grey, registers light grey, spare groups red
    for name, master, x, y, orient in cells:
        if master in SIZES:
            w, h = SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, x + w, y + h, (90, 20, 20))
    for x0, y0, x1, y1 in regions:
        fill(x0, y0, x1, y1, (60, 60, 60))
    for name, master, x, y, orient in cells:
        if re.match(r"(SDFH|DFF)", master) and not name.startswith("spare_"):
            fill(x, y, x + 0.5, y + 0.27, (150, 150, 150))
    for name, master, x, y, orient in cells:
        if name.startswith("spare_"):
            fill(x - 0.6, y - 0.6, x + 1.0, y + 0.9, (255, 40, 40))
    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
