"""Draw the static drop of one rail from the sign-off voltage table as a PNG map."""

import csv
import sys

import klayout.lay as lay

CELL_UM = 2.0
SCALE = 3


def colour(fraction):
    # BLUE TO RED
    fraction = min(max(fraction, 0.0), 1.0)
    red = int(255 * fraction)
    blue = int(255 * (1.0 - fraction))
    green = int(255 * (1.0 - abs(2.0 * fraction - 1.0)))
    return 0xFF000000 | (red << 16) | (green << 8) | blue


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_map.py RAIL.voltage.csv SUPPLY_V LIMIT_PCT MAP.png")
    table, supply, limit, picture = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    with open(table, newline="") as handle:
        points = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                  for row in csv.DictReader(handle)]
    if not points:
        sys.exit(f"no rows in {table}")

    # WORST DROP PER BIN
    # A ground rail rises above 0 V where a power rail falls below the supply.
    ground = sorted(voltage for _, _, voltage in points)[len(points) // 2] < supply / 2
    worst = {}
    width = height = 0.0
    for x, y, voltage in points:
        drop = voltage if ground else supply - voltage
        key = (int(x / CELL_UM), int(y / CELL_UM))
        worst[key] = max(worst.get(key, 0.0), drop)
        width = max(width, x)
        height = max(height, y)

    # MAP
    # Full red is the limit, so any bin over it stands out in white.
    limit_v = supply * limit / 100.0
    columns = int(width / CELL_UM) + 1
    rows = int(height / CELL_UM) + 1
    buffer = lay.PixelBuffer(columns * SCALE, rows * SCALE)
    buffer.fill(0xFF000000)
    for (column, row), drop in worst.items():
        pixel = 0xFFFFFFFF if drop > limit_v else colour(drop / limit_v)
        for dx in range(SCALE):
            for dy in range(SCALE):
                buffer.set_pixel(column * SCALE + dx, (rows - 1 - row) * SCALE + dy, pixel)
    buffer.write_png(picture)

    peak = max(worst.values())
    print(f"worst drop {1000 * peak:.1f} mV ({100 * peak / supply:.2f}% of {supply} V), limit {limit}%")
    return 1 if peak > limit_v else 0


if __name__ == "__main__":
    sys.exit(main())
