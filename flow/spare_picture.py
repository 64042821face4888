"""Draws a level's free rows, blocks, channels and spare groups as a PNG."""

import argparse
import json
import struct
import zlib
from pathlib import Path

import spare

COLOURS = {
    "background": (24, 24, 24),
    "rows": (90, 90, 110),
    "blocked": (60, 40, 40),
    "channel": (200, 170, 40),
    "spare": (240, 40, 40),
    "ring": (60, 200, 240),
}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    sites = json.loads(Path(args.sites).read_text())
    groups = json.loads(Path(args.spares).read_text())["groups"]
    x0, y0, x1, y1 = sites["die"]
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(box, colour, grow=0):
        left = max(0, int((box[0] - x0) * scale) - grow)
        right = min(width, max(int((box[2] - x0) * scale) + grow, left + 1))
        bottom = max(0, int((box[1] - y0) * scale) - grow)
        top = min(height, max(int((box[3] - y0) * scale) + grow, bottom + 1))
        for row in range(bottom, top):
            start = ((height - 1 - row) * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    for row in spare.free_rows(sites):
        for low, high in row["free"]:
            fill((low, row["y"], high, row["y"] + row["height"]), COLOURS["rows"])
    for box in sites["fixed"]:
        fill(box, COLOURS["blocked"])
    for box in sites["soft"]:
        fill(box, COLOURS["channel"])
    for group in groups:
        colour = COLOURS["ring"] if group["clock"] == "clk_ring" else COLOURS["spare"]
        for cell in group["cells"]:
            size = sites["masters"][cell["master"]]["width"]
            fill((cell["x"], cell["y"], cell["x"] + size, cell["y"] + sites["site"][1]), colour, grow=1)
    write_png(args.png, pixels, width, height)
    print(f"spare picture: {args.png}, {width} x {height}, {len(groups)} groups")


if __name__ == "__main__":
    main()
