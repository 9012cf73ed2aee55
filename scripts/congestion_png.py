#!/usr/bin/env python3
"""Congestion map of a global route: a PNG of overflow per area and a short summary."""
import argparse
import collections
import re
import struct
import zlib


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--macros", nargs="*", default=[], help="x0,y0,x1,y1 of each macro in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    box_pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    info_pattern = re.compile(r"capacity:\s*(\d+)\s+usage:\s*(\d+)\s+overflow:\s*(\d+)")
    markers = []
    overflow = None
    kind = ""
    with open(args.report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            found = info_pattern.search(line)
            if found:
                overflow = int(found.group(3))
            found = box_pattern.search(line)
            if found:
                x0, y0, x1, y1 = (float(v) for v in found.groups()[:4])
                markers.append((x0, y0, x1, y1, found.group(5), overflow if overflow is not None else 1, kind))
                overflow = None
    if not markers and open(args.report).read().strip():
        raise SystemExit(f"congestion_png: no marker read from {args.report}")

    dx0, dy0, dx1, dy1 = args.die
    width = max(1, int((dx1 - dx0) * args.scale))
    height = max(1, int((dy1 - dy0) * args.scale))
    heat = [0.0] * (width * height)
    by_layer = collections.Counter()
    for x0, y0, x1, y1, layer, amount, kind in markers:
        by_layer[layer] += amount
        for py in range(max(0, int((dy1 - y1) * args.scale)), min(height, int((dy1 - y0) * args.scale) + 1)):
            for px in range(max(0, int((x0 - dx0) * args.scale)), min(width, int((x1 - dx0) * args.scale) + 1)):
                heat[py * width + px] += amount
    peak = max(heat) if markers else 1.0

    pixels = bytearray(b"\xff" * (width * height * 3))
    for text in args.macros:
        x0, y0, x1, y1 = (float(v) for v in text.split(","))
        for py in range(max(0, int((dy1 - y1) * args.scale)), min(height, int((dy1 - y0) * args.scale))):
            for px in range(max(0, int((x0 - dx0) * args.scale)), min(width, int((x1 - dx0) * args.scale))):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\xb0\xc4\xde"
    for index, value in enumerate(heat):
        if value > 0:
            level = value / peak
            pixels[index * 3:index * 3 + 3] = bytes((255, int(200 * (1 - level)), 0))
    write_png(args.out, pixels, width, height)

    total = sum(by_layer.values())
    print(f"congestion: {len(markers)} overflowing areas, total overflow {total}")
    for layer in sorted(by_layer):
        print(f"congestion: {layer} overflow {by_layer[layer]}")
    cells = collections.Counter()
    for x0, y0, x1, y1, layer, amount, kind in markers:
        cells[(int((x0 - dx0) // 20), int((y0 - dy0) // 20))] += amount
    for (cx, cy), amount in cells.most_common(8):
        print(f"congestion: 20 um square at x {dx0 + 20 * cx:.0f} y {dy0 + 20 * cy:.0f}: overflow {amount}")


if __name__ == "__main__":
    main()
