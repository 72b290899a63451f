#!/usr/bin/env python3
# Static drop map of one rail from the sign-off run's ir/NET.voltage.csv.
# usage: scripts/drop_map.py VOLTAGE_CSV NET_V SUPPLY_V LIMIT_PCT PNG
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

SCALE = 2  # pixels per micron
BIN = 2  # microns a side
BACKGROUND = (255, 255, 255)
WORST = (0, 0, 0)

# Ten bands from no drop to the limit, then one colour over it
BANDS = [(49, 54, 149), (69, 117, 180), (116, 173, 209), (171, 217, 233), (224, 243, 248),
         (254, 224, 144), (253, 174, 97), (244, 109, 67), (215, 48, 39), (165, 0, 38)]
OVER = (255, 0, 255)


def main(csv_path, net_volts, supply, limit_pct, png_path):
    xs, ys, drops = [], [], []
    with open(csv_path, newline="") as stream:
        for row in csv.DictReader(stream):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(net_volts - float(row["Voltage"])))
    if not drops:
        sys.exit(f"FAIL no voltages in {csv_path}")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    percent = drops / supply * 100.0

    # Worst drop in each bin
    columns = (xs / BIN).astype(int)
    rows = (ys / BIN).astype(int)
    worst = numpy.full((rows.max() + 1, columns.max() + 1), -1.0)
    numpy.maximum.at(worst, (rows, columns), percent)
    worst = numpy.kron(worst[::-1], numpy.ones((BIN * SCALE, BIN * SCALE)))
    height, width = worst.shape

    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    band = numpy.minimum((worst / limit_pct * len(BANDS)).astype(int), len(BANDS) - 1)
    for i, colour in enumerate(BANDS):
        image[(worst >= 0) & (band == i)] = colour
    image[worst > limit_pct] = OVER

    # Cross on the worst point
    top = int(numpy.argmax(percent))
    row = height - 1 - int(ys[top] * SCALE)
    column = int(xs[top] * SCALE)
    for step in range(-6, 7):
        for r, c in ((row + step, column), (row, column + step)):
            if 0 <= r < height and 0 <= c < width:
                image[r, c] = WORST
    write_png(png_path, image)
    print(f"{os.path.basename(csv_path)}: {len(drops)} pins, worst {percent[top]:.3f} % ({drops[top] * 1000:.2f} mV) "
          f"at ({xs[top]:.2f}, {ys[top]:.2f}), mean {percent.mean():.3f} %, bands of {limit_pct / len(BANDS):.2f} % "
          f"up to the limit of {limit_pct} %")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: scripts/drop_map.py VOLTAGE_CSV NET_V SUPPLY_V LIMIT_PCT PNG")
    main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5])
