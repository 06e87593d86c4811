import re
import struct
import sys
import zlib

# Usage: congestion_map.py REPORT DEF OUT.png [SLICE_HEIGHT]
# Sums the router's congestion report into 2 um bins over the die and
# outlines the slices read from the DEF.
report_path, def_path, out_path = sys.argv[1:4]
BIN = 2.0
SCALE = 2

# DIE AND SLICES
die = None
slices = []
for line in open(def_path):
    match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
    if match:
        units = int(match.group(1))
    match = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
    if match:
        die = [int(value) / units for value in match.groups()]
    match = re.match(r'\s*- (u_slice\d) mre_slice \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)', line)
    if match:
        slices.append((int(match.group(2)) / units, int(match.group(3)) / units))
    if line.startswith('NETS'):
        break
if die is None or len(slices) != 8:
    sys.exit(f'{def_path}: no die area or not eight slices')
slice_width = 99.684
slice_height = float(sys.argv[4]) if len(sys.argv) > 4 else 197.64

# OVERFLOW
columns = int(die[2] / BIN) + 1
rows = int(die[3] / BIN) + 1
grid = [[0] * columns for _ in range(rows)]
congestion = None
entries = 0
for line in open(report_path):
    match = re.search(r'congestion:(\d+)', line)
    if match:
        congestion = int(match.group(1))
        continue
    match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
    if match and congestion is not None:
        x0, y0, x1, y1 = map(float, match.groups())
        grid[int((y0 + y1) / 2 / BIN)][int((x0 + x1) / 2 / BIN)] += congestion
        congestion = None
        entries += 1
if not entries:
    sys.exit(f'{report_path}: no congestion entries')
peak = max(max(row) for row in grid)

# PICTURE
def colour(value):
    if value == 0:
        return (235, 235, 235)
    share = min(1.0, (value / peak) ** 0.5)
    return (int(255 * share), int(200 * (1 - share)), int(60 * (1 - share)))

def on_outline(x, y):
    for left, bottom in slices:
        side = abs(x - left) < BIN or abs(x - (left + slice_width)) < BIN
        edge = abs(y - bottom) < BIN
        if (side and bottom <= y <= bottom + slice_height) or (edge and left <= x <= left + slice_width):
            return True
    return False

lines = []
for pixel_row in range(rows * SCALE):
    row = rows - 1 - pixel_row // SCALE
    data = bytearray([0])
    for pixel_column in range(columns * SCALE):
        column = pixel_column // SCALE
        if on_outline(column * BIN, row * BIN):
            data += bytes((0, 0, 160))
        else:
            data += bytes(colour(grid[row][column]))
    lines.append(bytes(data))

def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

header = struct.pack('>IIBBBBB', columns * SCALE, rows * SCALE, 8, 2, 0, 0, 0)
with open(out_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(b''.join(lines), 9))
              + chunk(b'IEND', b''))
print(f'{out_path}: {entries} gcells over, {sum(map(sum, grid))} tracks, peak bin {peak}')
