"""Congestion map of a global route: the die, the SRAMs and every gcell edge over capacity, as a PNG."""

import re
import struct
import sys
import zlib

def read_def(path):
    units = 1000
    die = None
    srams = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif "fakeram7_64x256" in line and "PLACED" in line or "fakeram7_64x256" in line and "FIXED" in line:
                x, y = re.search(r"\( (-?\d+) (-?\d+) \)", line).groups()
                srams.append((int(x) / units, int(y) / units))
            elif line.startswith("END COMPONENTS"):
                break
    return die, srams

def read_overflow(path):
    text = open(path).read()
    found = re.findall(r"comment: capacity:(\d+) usage:(\d+).*?bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*"
                       r"\(\s*([\d.]+),\s*([\d.]+)\)", text, re.S)
    return [(int(capacity), int(usage), float(x0), float(y0), float(x1), float(y1))
            for capacity, usage, x0, y0, x1, y1 in found]

def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))

def main(def_path, report_path, png_path):
    die, srams = read_def(def_path)
    overflow = read_overflow(report_path)
    scale = 3
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([245] * (width * height * 3))

    def box(x0, y0, x1, y1, colour, fill):
        left, right = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        bottom, top = int((y0 - die[1]) * scale), int((y1 - die[1]) * scale)
        for y in range(max(0, bottom), min(height, top + 1)):
            for x in range(max(0, left), min(width, right + 1)):
                if fill or x in (left, right) or y in (bottom, top):
                    offset = ((height - 1 - y) * width + x) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    box(*die, (0, 0, 0), False)
    for x, y in srams:
        box(x, y, x + 33.25, y + 46.8, (120, 120, 200), True)
    # Each overflowing edge is drawn 6 um wide, so that one gcell shows at this scale.
    for capacity, usage, x0, y0, x1, y1 in overflow:
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        box(middle_x - 3, middle_y - 3, middle_x + 3, middle_y + 3, (220, 0, 0), True)
    write_png(png_path, width, height, pixels)
    print(f"Congestion map: {len(overflow)} gcell edges over capacity, {len(srams)} SRAMs, {png_path}")

if __name__ == "__main__":
    main(*sys.argv[1:4])
