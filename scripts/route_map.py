import re
import sys

usage = "usage: route_map.py ROUTED.def LAYER TILE_UM [BOX_UM x0 y0 x1 y1]"
if len(sys.argv) not in (4, 8):
    sys.exit(usage)
path, layer, tile = sys.argv[1], sys.argv[2], float(sys.argv[3])
box = [float(value) for value in sys.argv[4:8]] if len(sys.argv) == 8 else None

with open(path) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
# Supply wires are special nets, so only signal and clock wires count.
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not units or not die or not nets:
    sys.exit("FAIL route map: no units, die area or nets in %s" % path)
micron = float(units.group(1))
width = int(die.group(3)) / micron
height = int(die.group(4)) / micron

# The kit routes M4 and M6 horizontally and M3, M5 and M7 vertically, so a
# layer's tracks are its TRACKS Y lines or its TRACKS X lines.
if layer not in ("M3", "M4", "M5", "M6", "M7"):
    sys.exit(usage)
horizontal = layer in ("M4", "M6")
steps = [int(step) for axis, step in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER " + layer + " ;", text, re.M)
         if (axis == "Y") == horizontal]
if not steps:
    sys.exit("FAIL route map: no tracks of %s in %s" % (layer, path))
pitch = min(steps) / micron

columns = int(width // tile) + 1
rows = int(height // tile) + 1
length = [[0.0] * columns for _ in range(rows)]
segments = 0
pattern = re.compile(r"(?:ROUTED|NEW) " + layer + r" (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
for match in pattern.finditer(nets.group(1)):
    x0, y0 = int(match.group(1)), int(match.group(2))
    x1 = x0 if match.group(3) == "*" else int(match.group(3))
    y1 = y0 if match.group(4) == "*" else int(match.group(4))
    if (y0 == y1) != horizontal or (x0 == x1 and y0 == y1):
        continue
    segments += 1
    low, high = sorted((x0, x1) if horizontal else (y0, y1))
    low, high = low / micron, high / micron
    fixed = (y0 if horizontal else x0) / micron
    position = low
    while position < high:
        step_end = min(high, (int(position // tile) + 1) * tile)
        column, row = (int(position // tile), int(fixed // tile)) if horizontal else (int(fixed // tile), int(position // tile))
        length[min(row, rows - 1)][min(column, columns - 1)] += step_end - position
        position = step_end
if segments == 0:
    sys.exit("FAIL route map: no routed %s wire in %s" % (layer, path))

shares = {}
for row in range(rows):
    for column in range(columns):
        tile_width = min(tile, width - column * tile)
        tile_height = min(tile, height - row * tile)
        room = (tile_width * tile_height / pitch) if tile_width > 0 and tile_height > 0 else 0
        shares[(column, row)] = 100 * length[row][column] / room if room else 0.0

print("%s: %d wire segments, %.0f um, pitch %.3f um, %s tiles of %.1f um"
      % (layer, segments, sum(map(sum, length)), pitch, "horizontal" if horizontal else "vertical", tile))
ranked = sorted(shares, key=shares.get, reverse=True)
for key in ranked[:8]:
    print("  tile x %.1f-%.1f um, y %.1f-%.1f um: %.0f%% of the tracks"
          % (key[0] * tile, (key[0] + 1) * tile, key[1] * tile, (key[1] + 1) * tile, shares[key]))
if box:
    inside = [key for key in shares if key[0] * tile >= box[0] and (key[0] + 1) * tile <= box[2] + 1e-6
              and key[1] * tile >= box[1] and (key[1] + 1) * tile <= box[3] + 1e-6]
    if not inside:
        sys.exit("FAIL route map: no whole tile inside the box")
    worst = max(inside, key=shares.get)
    print("  box x %.1f-%.1f um, y %.1f-%.1f um: mean %.0f%%, worst tile %.0f%% at x %.1f, y %.1f um"
          % (box[0], box[2], box[1], box[3], sum(shares[key] for key in inside) / len(inside), shares[worst],
             worst[0] * tile, worst[1] * tile))
print("share of %s tracks filled per tile in percent, north up, west left" % layer)
for row in reversed(range(rows)):
    print(" ".join("%3.0f" % shares[(column, row)] for column in range(columns)))
