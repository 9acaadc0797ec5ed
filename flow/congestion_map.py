"""Congestion map of the final global route: the die, the SRAMs, and the gcell edges that the router's last
congestion report lists, red where the usage is over the capacity and orange where it is at the capacity.

Arguments: the routed DEF, the route log, the clock tree's database (the route stage's input), the PNG to
write, and optionally the router's message for a route that stored no markers. The router writes a report only where an edge is at or over capacity, so a missing report means no
such edge; the route log must show that the global route ran, and a report older than the route stage's
input was left by an earlier run, so either stops the map."""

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

def final_report(log_path, start_path, no_markers):
    """The report of the last global route that the log names, or None when the router wrote none."""
    import os
    log = open(log_path).read()
    if "Final congestion report" not in log:
        raise SystemExit(f"{log_path} shows no global route: no map")
    named = re.findall(r"-congestion_report_file (\S+)", log)
    written = [path for path in named if os.path.exists(path)]
    stale = [path for path in written if os.path.getmtime(path) < os.path.getmtime(start_path)]
    if stale:
        raise SystemExit(f"congestion reports older than {start_path}, left by an earlier run: {stale}")
    # An incremental route that finds no edge at or over capacity rewrites the report with the markers of the
    # route before it, and says so. Its report then stands for no edge.
    last_call = log.rfind("-congestion_report_file ")
    if no_markers and last_call >= 0 and no_markers in log[last_call:].split("\nglobal_route ")[0]:
        print(f"Congestion map: the last global route stored no congestion markers ({no_markers})")
        return None
    return written[-1] if written else None

def main(def_path, log_path, start_path, png_path, no_markers=None):
    die, srams = read_def(def_path)
    report_path = final_report(log_path, start_path, no_markers)
    edges = read_overflow(report_path) if report_path else []
    over = [edge for edge in edges if edge[1] > edge[0]]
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
    # Each edge is drawn 6 um wide, so that one gcell shows at this scale.
    for capacity, usage, x0, y0, x1, y1 in edges:
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        colour = (220, 0, 0) if usage > capacity else (240, 150, 0)
        box(middle_x - 3, middle_y - 3, middle_x + 3, middle_y + 3, colour, True)
    write_png(png_path, width, height, pixels)
    source = report_path or "no report written"
    print(f"Congestion map: {len(over)} gcell edges over capacity, {len(edges) - len(over)} at capacity, "
          f"{len(srams)} SRAMs ({source}), {png_path}")

if __name__ == "__main__":
    main(*sys.argv[1:6])
