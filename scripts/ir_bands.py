#!/usr/bin/env python3
"""Worst static drop of each rail per band of height, from a sign-off run's IR report."""

import argparse
import csv
import sys
from pathlib import Path


def band_drops(path, supply, nominal, band):
    worst = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for field in ("Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"ir_bands: {path} has no column '{field}'")
        for row in reader:
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = nominal - voltage if supply else voltage
            key = int(y // band)
            if drop > worst.get(key, (float("-inf"), ""))[0]:
                worst[key] = (drop, row["Instance"])
    if not worst:
        sys.exit(f"ir_bands: {path} has no rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--vdd", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--band", type=float, default=10.0, help="band height in um")
    args = parser.parse_args()

    drops = {}
    for net, supply in (("VDD", True), ("VSS", False)):
        path = args.ir_dir / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"ir_bands: {path} is missing")
        print(f"ir_bands: reading {path}", file=sys.stderr)
        drops[net] = band_drops(path, supply, args.vdd, args.band)

    # one row a band, worst drop of each rail in mV
    print(f"{'band (um)':>14} {'VDD (mV)':>9} {'VSS (mV)':>9}")
    for key in sorted(set(drops["VDD"]) | set(drops["VSS"])):
        cells = []
        for net in ("VDD", "VSS"):
            value = drops[net].get(key)
            cells.append(f"{1000 * value[0]:9.1f}" if value else f"{'-':>9}")
        low = key * args.band
        print(f"{low:6.0f} - {low + args.band:<5.0f} {cells[0]} {cells[1]}")
    for net in ("VDD", "VSS"):
        key, (drop, instance) = max(drops[net].items(), key=lambda item: item[1][0])
        print(f"worst {net}: {1000 * drop:.1f} mV at {instance}, band from {key * args.band:.0f} um")


if __name__ == "__main__":
    main()
