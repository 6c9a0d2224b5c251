#!/usr/bin/env python3
# Static drop map from sign-off's voltage files

import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

SUPPLY_VOLTS = 0.7
LIMIT_PERCENT = 2.5


def read_drop(path, net):
    x, y, volts = [], [], []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"]:
            sys.exit(f"drop map: unexpected header in {path}")
        for row in rows:
            try:
                x.append(float(row[3]))
                y.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                sys.exit(f"drop map: unreadable line in {path}: {row}")
    if not x:
        sys.exit(f"drop map: no points in {path}")
    volts = np.array(volts)
    drop = (SUPPLY_VOLTS - volts) if net == "VDD" else volts
    return np.array(x), np.array(y), 100 * drop / SUPPLY_VOLTS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--title", default="Static drop")
    args = parser.parse_args()

    figure, axes = plt.subplots(1, 2, figsize=(14, 5.6), constrained_layout=True)
    for axis, net in zip(axes, ("VDD", "VSS")):
        x, y, drop = read_drop(f"{args.ir_dir}/{net}.voltage.csv", net)
        order = np.argsort(drop)
        points = axis.scatter(x[order], y[order], c=drop[order], s=0.4, cmap="inferno_r",
                              vmin=0, vmax=max(LIMIT_PERCENT, drop.max()), rasterized=True)
        worst = int(np.argmax(drop))
        axis.plot(x[worst], y[worst], "o", mfc="none", mec="tab:green", ms=10, mew=1.5)
        axis.set_title(f"{net}: worst {drop[worst]:.2f}% at ({x[worst]:.1f}, {y[worst]:.1f}) um")
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        bar = figure.colorbar(points, ax=axis, shrink=0.8, label=f"static drop (% of {SUPPLY_VOLTS} V)")
        bar.ax.axhline(LIMIT_PERCENT, color="tab:green", lw=1.5)
        print(f"drop map: {net} worst {drop[worst]:.2f}% at ({x[worst]:.1f}, {y[worst]:.1f}) um")
    figure.suptitle(args.title)
    figure.savefig(args.output, dpi=100)
    print(f"drop map: wrote {args.output}")


if __name__ == "__main__":
    main()
