import re
import struct
import sys
import zlib

# OVERFLOW BY GCELL
# The global router's congestion report lists each overflowing gcell with its box; horizontal overflow is
# drawn in orange, vertical in blue, 2 um to a pixel, with the partitions' and the channel's edges in black.
report_path, picture_path = sys.argv[1], sys.argv[2]
edges_x = [float(value) for value in sys.argv[3].split(",")]
edges_y = [float(value) for value in sys.argv[4].split(",")]
text = open(report_path).read()
entries = re.findall(r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:\d+ usage:\d+ "
                     r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)", text)
if not entries and "violation type" in text:
    sys.exit("no entry of the congestion report could be read")

step = 2.0
size = int(max(edges_x + edges_y) / step) + 2
scale = 2
horizontal = [[0] * size for _ in range(size)]
vertical = [[0] * size for _ in range(size)]
for kind, overflow, x, y in entries:
    grid = horizontal if kind == "Horizontal" else vertical
    grid[int(float(y) / step)][int(float(x) / step)] += int(overflow)

width = size * scale
pixels = [[[255, 255, 255] for _ in range(width)] for _ in range(width)]


def paint(column, row, colour):
    for a in range(scale):
        for b in range(scale):
            pixels[width - 1 - (row * scale + a)][column * scale + b] = colour


for row in range(size):
    for column in range(size):
        h = min(horizontal[row][column], 8)
        v = min(vertical[row][column], 8)
        if h or v:
            paint(column, row, [max(0, 255 - 30 * v), max(0, 255 - 15 * (h + v)), max(0, 255 - 30 * h)])
for x in edges_x:
    for row in range(size):
        paint(int(x / step), row, [0, 0, 0])
for y in edges_y:
    for column in range(size):
        paint(column, int(y / step), [0, 0, 0])

raw = b"".join(b"\x00" + bytes(sum(line, [])) for line in pixels)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, width, 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(picture_path, "wb").write(png)
print(f"{len(entries)} overflowing gcells drawn")
