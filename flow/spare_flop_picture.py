"""Spare flop picture of xtc"""
import struct
import sys
import zlib

points_path, image_path = sys.argv[1], sys.argv[2]
PIXELS_PER_UM = 6.0
DBU_PER_UM = 1000.0

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "ram": (170, 170, 170),
    "cluster": (110, 110, 110),
    "revision": (230, 160, 0),
    ("register", "ring_clk"): (240, 150, 150),
    ("register", "tck"): (150, 170, 240),
    ("spare_flop", "ring_clk"): (200, 0, 0),
    ("spare_flop", "tck"): (0, 40, 200),
}

# Read the points
records = []
with open(points_path) as points:
    for line in points:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("register", "spare_flop"):
            records.append((fields[0], fields[1], *map(int, fields[2:])))
        else:
            records.append((fields[0], *map(int, fields[1:])))
die = next(record for record in records if record[0] == "die")
width = int((die[3] - die[1]) / DBU_PER_UM * PIXELS_PER_UM) + 1
height = int((die[4] - die[2]) / DBU_PER_UM * PIXELS_PER_UM) + 1
pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]


def to_pixel(x, y):
    return (int((x - die[1]) / DBU_PER_UM * PIXELS_PER_UM),
            height - 1 - int((y - die[2]) / DBU_PER_UM * PIXELS_PER_UM))


def put(column, row, colour):
    if 0 <= column < width and 0 <= row < height:
        pixels[row][3 * column:3 * column + 3] = bytes(colour)


def fill(x0, y0, x1, y1, colour, outline=None):
    left, bottom = to_pixel(x0, y0)
    right, top = to_pixel(x1, y1)
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            put(column, row, outline if outline and edge else colour)


def marker(x, y, half, colour):
    column, row = to_pixel(x, y)
    for d_row in range(-half, half + 1):
        for d_column in range(-half, half + 1):
            put(column + d_column, row + d_row, colour)


def diamond(x, y, radius, colour):
    column, row = to_pixel(x, y)
    reach = int(radius / DBU_PER_UM * PIXELS_PER_UM)
    for step in range(-reach, reach + 1):
        rest = reach - abs(step)
        for thickness in (0, 1):
            put(column + step, row - rest - thickness, colour)
            put(column + step, row + rest + thickness, colour)


# Draw the core, RAMs and spare clusters, then each domain's registers, its spare flops and their cover
for record in records:
    if record[0] == "core":
        fill(*record[1:], COLOURS["core"])
for kind in ("ram", "cluster", "revision"):
    for record in records:
        if record[0] == kind:
            fill(*record[1:], COLOURS[kind], outline=(60, 60, 60) if kind == "ram" else None)
for record in records:
    if record[0] == "register":
        marker(record[2], record[3], 1, COLOURS[("register", record[1])])
for record in records:
    if record[0] == "spare_flop":
        diamond(record[2], record[3], record[4], COLOURS[("spare_flop", record[1])])
for record in records:
    if record[0] == "spare_flop":
        marker(record[2], record[3], 4, COLOURS[("spare_flop", record[1])])

# Write the PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    for tag, data in chunks:
        image.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))
flops = sum(1 for record in records if record[0] == "spare_flop")
print(f"spare flop picture: {flops} spare flops, {width} x {height} pixels, wrote {image_path}")
