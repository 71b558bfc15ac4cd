#!/usr/bin/env python3
"""Overview picture of a placed or routed DEF: macros, cell density by unit, blockages, spares."""
import re
import struct
import sys
import zlib

WIDTH = 1200

# Unit colours by instance name, first match wins
UNITS = [
    (r"^(u_crossbar|u_source_register)\.", (255, 190, 60)),
    (r"^u_slot_map\.", (255, 120, 200)),
    (r"^u_sram_\d", (90, 220, 120)),
    (r"^u_capture\.sram_read_data", (255, 255, 255)),
    (r"^(g_framer|framer_)", (120, 180, 255)),
    (r"^u_partition_\d|^g_lane", (120, 180, 255)),
]
OTHER = (200, 200, 200)
BUFFER = (0, 200, 200)
SKIPPED = ("fill", "decap", "tapvpwrvgnd", "diode")
SPARE = (255, 40, 40)
SPARE_MARK_PX = 3
USED_SPARE = (255, 255, 0)
USED_SPARE_MARK_PX = 6


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                elif fields[0] == "SIZE" and name:
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    blockages = []
    used = set()
    net = None
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("BLOCKAGES"):
                section = "blockages"
            elif stripped.startswith("NETS"):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
                pending = ""
            elif section == "nets":
                # A spare on any net but its cluster's tie net has been taken by a fix
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                if net and not re.match(r"spare_\d+_low$", net):
                    used.update(re.findall(r"\(\s*(spare_\d+_[a-z]+\d?)\s+\w+\s*\)", stripped))
            elif section:
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                statement, pending = pending, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
                elif section == "blockages" and "PLACEMENT" in statement:
                    numbers = [float(value) / units for value in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                                            statement)[0]]
                    blockages.append((numbers, "SOFT" in statement))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    if not cells:
        raise SystemExit(f"{path}: no placed components")
    return die, cells, blockages, used


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: layout_picture.py DEF PNG LEF...")
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_lef_sizes(lef_paths)
    die, cells, blockages, used = read_def(def_path)
    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    area = [[0.0, 0.0, 0.0, 0.0] for _ in range(WIDTH * height)]
    image = bytearray(WIDTH * height * 3)

    def box(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(WIDTH, int((x1 - die[0]) * scale) + 1)
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, int((die[3] - y0) * scale) + 1)
        return left, right, top, bottom

    def fill(x0, y0, x1, y1, colour, outline=None):
        left, right, top, bottom = box(x0, y0, x1, y1)
        for row in range(top, bottom):
            for column in range(left, right):
                edge = row in (top, bottom - 1) or column in (left, right - 1)
                offset = (row * WIDTH + column) * 3
                image[offset:offset + 3] = bytes(outline if edge and outline else colour)

    # Soft blockages are the routing channels, hard ones the keep-outs
    for (x0, y0, x1, y1), soft in blockages:
        fill(x0, y0, x1, y1, (28, 28, 36) if soft else (45, 20, 20))

    # Standard cells, summed per pixel by colour
    pixel_area = 1.0 / scale / scale
    macros = []
    spares = {}
    used_places = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"{master} of {name} is in no LEF")
        width, height_um = sizes[master]
        if orient in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"):
            width, height_um = height_um, width
        if width * height_um > 1000.0:
            macros.append((name, master, x, y, width, height_um))
            continue
        if any(word in master for word in SKIPPED):
            continue
        cluster = re.match(r"spare_(\d+)_", name)
        if cluster:
            spares.setdefault(cluster.group(1), []).append((x + width / 2, y + height_um / 2))
            if name in used:
                used_places.append((x + width / 2, y + height_um / 2))
            continue
        colour = OTHER
        if re.search(r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)", master):
            colour = BUFFER
        else:
            for pattern, unit_colour in UNITS:
                if re.search(pattern, name):
                    colour = unit_colour
                    break
        column = min(WIDTH - 1, int((x + width / 2 - die[0]) * scale))
        row = min(height - 1, int((die[3] - y - height_um / 2) * scale))
        share = area[row * WIDTH + column]
        weight = width * height_um / pixel_area
        share[0] += weight
        for channel in range(3):
            share[channel + 1] += weight * colour[channel]
    for index, (weight, red, green, blue) in enumerate(area):
        if weight > 0:
            level = min(1.0, 0.35 + weight)
            image[index * 3:index * 3 + 3] = bytes(int(min(255, value / weight * level)) for value in (red, green, blue))

    # Spare clusters, a square each round their centre, large enough to see at this scale, and a
    # larger square of its own colour round each spare that a fix has taken
    def mark(point_x, point_y, size, colour):
        column = int((point_x - die[0]) * scale)
        row = int((die[3] - point_y) * scale)
        for offset_row in range(-size, size + 1):
            for offset_column in range(-size, size + 1):
                if 0 <= row + offset_row < height and 0 <= column + offset_column < WIDTH:
                    offset = ((row + offset_row) * WIDTH + column + offset_column) * 3
                    image[offset:offset + 3] = bytes(colour)

    for points in spares.values():
        mark(sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points),
             SPARE_MARK_PX, SPARE)
    for point_x, point_y in used_places:
        mark(point_x, point_y, USED_SPARE_MARK_PX, USED_SPARE)

    # Macros on top: partitions blue, SRAMs green, each outlined
    for name, master, x, y, width, height_um in macros:
        colour = (40, 60, 140) if "partition" in master else (30, 90, 50)
        fill(x, y, x + width, y + height_um, colour, outline=(230, 230, 230))
    png(png_path, WIDTH, height, image)
    print(f"layout_picture: {len(cells)} components, {len(macros)} macros, {len(spares)} spare clusters, "
          f"{len(used_places)} spare cells used, "
          f"{WIDTH} x {height} px into {png_path}")


if __name__ == "__main__":
    main()
