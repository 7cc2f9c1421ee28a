#!/usr/bin/env python3
"""Prints the [power] feed points of the top for its sign-off configuration."""

import argparse

# BUMP GRID
# Each rail has a bump every 50 um in x and y, and the two rails alternate
# 25 um apart along a row. A bump lands on a pad about 10 um across over the
# M9 strap of its rail, so it feeds that strap at five points 2 um apart.
PITCH = 50.0
FIRST_X = {"VSS": 11.728, "VDD": 36.728}
FIRST_Y = 23.0
PAD_POINTS = (-4.0, -2.0, 0.0, 2.0, 4.0)
PAD_HALF = 5.0


def points(net, width, height):
    found = []
    x = FIRST_X[net]
    while x + PAD_HALF <= width:
        y = FIRST_Y
        while y + PAD_HALF <= height:
            found.extend((x, y + offset) for offset in PAD_POINTS)
            y += PITCH
        x += PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float, help="die width in um")
    parser.add_argument("height", type=float, help="die height in um")
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        listed = ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for x, y in points(net, args.width, args.height))
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
