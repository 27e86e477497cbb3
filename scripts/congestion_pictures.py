#!/usr/bin/env python3
# ============================================================================
# congestion_pictures.py : global-route congestion at each channel mouth
# ============================================================================

import argparse
import csv
import json
import struct
import zlib
from collections import defaultdict


# ----------------------------------------------------------------------------
# PNG output
# ----------------------------------------------------------------------------

def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


# Blue below half the capacity, through green and yellow to red at full, white above
def colour(ratio):
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 150, 60)), (0.8, (230, 210, 40)), (1.0, (220, 40, 30)),
             (1.3, (255, 255, 255))]
    if ratio >= stops[-1][0]:
        return stops[-1][1]
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(start, end))
    return stops[0][1]


def picture(path, cells, window, macros, mouth, scale):
    x0, y0, x1, y1 = window
    width = max(1, int((x1 - x0) * scale))
    height = max(1, int((y1 - y0) * scale))
    pixels = bytearray(width * height * 3)

    def paint(box, rgb, outline=False):
        bx0 = max(0, int((box[0] - x0) * scale))
        bx1 = min(width, int((box[2] - x0) * scale))
        by0 = max(0, int((y1 - box[3]) * scale))
        by1 = min(height, int((y1 - box[1]) * scale))
        for y in range(by0, by1):
            for x in range(bx0, bx1):
                if outline and by0 < y < by1 - 1 and bx0 < x < bx1 - 1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    for box, ratio in cells:
        if box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1:
            paint(box, colour(ratio))
    for box in macros:
        paint(box, (160, 160, 160), outline=True)
    if mouth:
        paint(mouth, (255, 255, 255), outline=True)
    write_png(path, width, height, pixels)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--congestion", required=True, help="CSV of the route stage")
    parser.add_argument("--mouth-width", type=float, required=True, help="length of channel counted as its mouth, in um")
    parser.add_argument("--adjustment", type=float, required=True,
                        help="share of each layer's tracks that the router holds back")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pictures", required=True, help="folder for the PNG files")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    width, height = plan["macro_size"]
    macros = []
    for macro in plan["macros"]:
        macros.append((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height))

    # Horizontal capacity and usage by gcell and layer
    layers = defaultdict(dict)
    combined = defaultdict(lambda: [0.0, 0.0])
    for row in csv.DictReader(open(args.congestion)):
        if row["direction"] != "HORIZONTAL":
            continue
        box = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
        capacity, usage = float(row["capacity"]), float(row["usage"])
        layers[row["layer"]][box] = (capacity, usage)
        combined[box][0] += capacity
        combined[box][1] += usage
    cells = [(box, usage / capacity if capacity else (2.0 if usage else 0.0))
             for box, (capacity, usage) in combined.items()]

    # Mouth windows
    lines = [f"Horizontal global-route usage in the last {args.mouth_width} um of each channel",
             f"{'way':>4} {'layer':>7} {'tracks':>7} {'usage':>7} {'share':>7} {'overflow':>9} "
             f"{'over routable':>14} {'worst gcell':>12}"]
    for channel in plan["channels"]:
        # The mouth is the channel's last stretch before the central column.
        if channel["mouth_x"] > channel["x0"]:
            mouth = (channel["mouth_x"] - args.mouth_width, channel["y0"], channel["mouth_x"], channel["y1"])
        else:
            mouth = (channel["mouth_x"], channel["y0"], channel["mouth_x"] + args.mouth_width, channel["y1"])
        for layer in sorted(layers):
            capacity = usage = overflow = routable = 0.0
            worst = 0.0
            for box, (cap, use) in layers[layer].items():
                centre_x = (box[0] + box[2]) / 2
                centre_y = (box[1] + box[3]) / 2
                if mouth[0] <= centre_x < mouth[2] and mouth[1] <= centre_y < mouth[3]:
                    capacity += cap
                    usage += use
                    overflow += max(0.0, use - cap)
                    routable += max(0.0, use - int(cap * (1 - args.adjustment)))
                    worst = max(worst, use / cap if cap else (2.0 if use else 0.0))
            if capacity or usage:
                share = usage / capacity if capacity else 0.0
                lines.append(f"{channel['way']:>4} {layer:>7} {capacity:7.0f} {usage:7.0f} {share:7.1%} "
                             f"{overflow:9.0f} {routable:14.0f} {worst:12.1%}")

        window = (channel["mouth_x"] - 3 * args.mouth_width, channel["y0"] - height - 10,
                  channel["mouth_x"] + 3 * args.mouth_width, channel["y1"] + height + 10)
        picture(f"{args.pictures}/mouth_way{channel['way']}.png", cells, window, macros, mouth, 4.0)
    die = plan["die"]
    picture(f"{args.pictures}/congestion.png", cells, die, macros, None, 1000.0 / (die[2] - die[0]))

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
