import csv
import sys

# Coarse map of the static drop from the sign-off voltage files: the worst
# drop in each tile, in mV, north at the top.
usage = "usage: ir_map.py SUPPLY_V TILE_UM VDD.voltage.csv VSS.voltage.csv"
if len(sys.argv) != 5:
    sys.exit(usage)
supply = float(sys.argv[1])
tile = float(sys.argv[2])

for path in sys.argv[3:]:
    net = "VSS" if "VSS" in path.split("/")[-1] else "VDD"
    worst = {}
    points = 0
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit("FAIL ir map: unreadable line %d of %s" % (reader.line_num, path))
            drop = (supply - volts) if net == "VDD" else volts
            key = (int(x // tile), int(y // tile))
            worst[key] = max(worst.get(key, 0.0), drop)
            points += 1
    if points == 0:
        sys.exit("FAIL ir map: no points in %s" % path)
    columns = max(key[0] for key in worst) + 1
    rows = max(key[1] for key in worst) + 1
    peak = max(worst.values())
    peak_tile = max(worst, key=worst.get)
    print("%s: worst drop %.2f mV (%.2f%% of %.2f V) in the tile at x %.0f-%.0f um, y %.0f-%.0f um, %d points"
          % (net, 1000 * peak, 100 * peak / supply, supply, peak_tile[0] * tile, (peak_tile[0] + 1) * tile,
             peak_tile[1] * tile, (peak_tile[1] + 1) * tile, points))
    print("worst drop per %.0f um tile in mV, north up, west left" % tile)
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            value = worst.get((column, row))
            cells.append("   ." if value is None else "%4.1f" % (1000 * value))
        print(" ".join(cells))
    print()
