"""Clock tree picture from flow/clock_picture.tcl's text: sinks and clock buffers coloured by late arrival.

usage: clock_picture.py TEXT PNG
Colours run from blue (earliest arrival) through green and yellow to red (latest); a legend bar along the
bottom edge spans the same range, and the range is printed. Macros are dark grey, clock buffers drawn larger.
"""
import struct
import sys
import zlib

scale = 3
rows = [line.split() for line in open(sys.argv[1])]
if not rows or rows[0][0] != "die":
    sys.exit("clock_picture: no die line")
width, height = float(rows[0][1]), float(rows[0][2])
columns, lines = int(width * scale) + 1, int(height * scale) + 1 + 12
image = [bytearray(b"\xff" * (3 * columns)) for _ in range(lines)]
arrivals = [float(r[1]) for r in rows[1:] if r[0] in ("sink", "buffer")]
sinks = [float(r[1]) for r in rows[1:] if r[0] == "sink"]
if not sinks:
    sys.exit("clock_picture: no sink")
low, high = min(sinks), max(sinks)


def colour(value):
    t = 0.0 if high == low else min(1.0, max(0.0, (value - low) / (high - low)))
    stops = [(0.0, (40, 60, 220)), (0.35, (30, 170, 80)), (0.65, (230, 200, 30)), (1.0, (215, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def put(x, y, rgb, size):
    cx, cy = int(x * scale), lines - 13 - int(y * scale)
    for dy in range(-size, size + 1):
        for dx in range(-size, size + 1):
            px, py = cx + dx, cy + dy
            if 0 <= px < columns and 0 <= py < lines - 12:
                image[py][3 * px:3 * px + 3] = bytes(rgb)


for r in rows[1:]:
    if r[0] == "macro":
        x0, y0, x1, y1 = (float(v) for v in r[1:5])
        for y in range(int(y0 * scale), int(y1 * scale)):
            row = image[lines - 13 - y] if 0 <= lines - 13 - y < lines - 12 else None
            if row is not None:
                row[3 * int(x0 * scale):3 * int(x1 * scale)] = bytes((70, 70, 70)) * (int(x1 * scale) - int(x0 * scale))
for r in rows[1:]:
    if r[0] == "sink":
        put(float(r[2]), float(r[3]), colour(float(r[1])), 0 if r[4] == "0" else 3)
for r in rows[1:]:
    if r[0] == "buffer":
        put(float(r[2]), float(r[3]), (0, 0, 0), 2)
        put(float(r[2]), float(r[3]), colour(float(r[1])), 1)
for x in range(columns):
    rgb = colour(low + (high - low) * x / max(1, columns - 1))
    for y in range(lines - 10, lines):
        image[y][3 * x:3 * x + 3] = bytes(rgb)

raw = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as f:
    f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, lines, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"clock picture: {len(sinks)} sinks, arrival {low:.1f} to {high:.1f} ps (blue to red), {sys.argv[2]}")
