#!/usr/bin/env python3
"""Picture of a placed level: macros, fences, registers and the spare cell groups."""
import argparse
import struct
import sys
import zlib

from check_spares import REGISTER, Layout, Unreadable, kit_library


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class Picture:
    """A window of a layout in um, drawn as filled boxes at a scale in pixels per um."""

    def __init__(self, window, scale, background=(0, 0, 0)):
        self.x0, self.y0, x1, y1 = window
        self.scale = scale
        self.width = int((x1 - self.x0) * scale) + 1
        self.height = int((y1 - self.y0) * scale) + 1
        self.pixels = bytearray(bytes(background) * (self.width * self.height))

    def fill(self, box, colour, grow=0.0):
        x0, y0 = (box[0] - grow - self.x0) * self.scale, (box[1] - grow - self.y0) * self.scale
        x1, y1 = (box[2] + grow - self.x0) * self.scale, (box[3] + grow - self.y0) * self.scale
        for row in range(max(0, int(y0)), min(self.height, int(y1) + 1)):
            line = self.height - 1 - row
            for column in range(max(0, int(x0)), min(self.width, int(x1) + 1)):
                start = (line * self.width + column) * 3
                self.pixels[start:start + 3] = bytes(colour)

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEF files, such as a hardened block's abstract")
    arguments = parser.parse_args()
    try:
        layout = Layout(arguments.def_file, kit_library(arguments.lef))
    except Unreadable as error:
        print(f"spare_picture: FAIL: {error}")
        return 2
    boxes = {name: layout.box(name) for name, (master, place) in layout.components.items() if place}
    picture = Picture((0, 0, max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values())), arguments.scale)
    fill = picture.fill

    # Macros dark red, fences grey, registers light grey, spare cells red
    for name, box in boxes.items():
        if box[3] - box[1] > 1.0:
            fill(box, (90, 20, 20))
    for region in layout.regions.values():
        for box in region:
            fill(box, (60, 60, 60))
    for name, box in boxes.items():
        if REGISTER.match(layout.master(name)) and name not in layout.spares:
            fill(box, (150, 150, 150))
    for name in layout.spares:
        fill(boxes[name], (255, 40, 40), grow=0.6)
    picture.write(arguments.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
