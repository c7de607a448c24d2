import re
import struct
import sys
import zlib

def_file, png_file = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 640

MACRO = (110, 110, 110)

# DEF READ
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
width = die[2] - die[0]
height = die[3] - die[1]
scale = size / max(width, height)
columns = int(width * scale) + 1
rows = int(height * scale) + 1

section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)(?:[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \))?[^;]*;", re.S)

sizes = {}
for lef in sys.argv[4:]:
    for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

UNIT_COLOURS = {"queue": (188, 189, 34), "tracker": (148, 103, 189), "decoder": (140, 86, 75),
                "accumulator": (255, 127, 14), "requant": (31, 119, 180), "packer": (227, 119, 194),
                "config_regs": (214, 39, 40), "ring_node": (44, 160, 44), "bist": (23, 190, 207),
                "ingress": (31, 119, 180), "u_ingress_steering": (255, 127, 14), "egress": (44, 160, 44),
                "u_top_ring_node": (214, 39, 40), "u_top_counters": (148, 103, 189),
                "u_test_clock_control": (227, 119, 194)}

def fill(x, y, w, h, colour, only_blank=False):
    x0 = int((x - die[0]) * scale)
    y0 = int((y - die[1]) * scale)
    x1 = int((x - die[0] + w * units) * scale)
    y1 = int((y - die[1] + h * units) * scale)
    for row in range(max(0, rows - 1 - y1), min(rows, rows - y0)):
        for column in range(max(0, x0), min(columns, x1 + 1)):
            if not only_blank or pixels[row][column] == (255, 255, 255):
                pixels[row][column] = colour

# RASTER
pixels = [[(255, 255, 255)] * columns for _ in range(rows)]
units_seen = {}
macros = []
for name, master, x, y in pattern.findall(section):
    if not x:
        continue
    if master.startswith(("fake", "reduce_slice")):
        macros.append((name, master, int(x), int(y)))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    clean = name.replace("\\", "")
    unit = clean.split(".")[0].split("[")[0] if "." in clean else "logic"
    colour = UNIT_COLOURS.get(unit, (205, 205, 205) if unit == "logic" else (120, 120, 120))
    units_seen[unit] = colour
    w, h = sizes.get(master, (0.3, 0.27))
    fill(int(x), int(y), w, h, colour, only_blank=(unit == "logic"))

for name, master, x, y in macros:
    w, h = sizes[master]
    fill(x, y, w, h, MACRO)

# PNG WRITE
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

for unit, colour in units_seen.items():
    print(f"{unit:30s} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")
