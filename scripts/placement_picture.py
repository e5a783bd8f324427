#!/usr/bin/env python3
"""Placement picture from a DEF: standard-cell density in grey, macros in blue, ports in red."""
import re
import struct
import sys
import zlib

import numpy as np

MACRO_SIZE = {"fakeram7_64x256": (33.25, 46.8), "fakeram_256x128": (16.72, 84.0)}
SCALE = 4  # pixels per um


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(def_path, png_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x0, y0, x1, y1 = (int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    density = np.zeros((height, width))
    macros = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        x, y = int(x) / units, int(y) / units
        if master in MACRO_SIZE:
            w, h = MACRO_SIZE[master]
            macros.append((x, y, w, h))
        elif "TAPCELL" not in master and "FILL" not in master:
            density[int(y * SCALE), int(x * SCALE)] += 1
    kernel = 6
    padded = np.pad(density, kernel)
    summed = sum(np.roll(np.roll(padded, dx, 0), dy, 1) for dx in range(-kernel, kernel + 1) for dy in range(-kernel, kernel + 1))
    summed = summed[kernel:-kernel, kernel:-kernel]
    shade = (255 - 220 * np.clip(summed / max(summed.max(), 1), 0, 1)).astype(np.uint8)
    rgb = np.stack([shade, shade, shade], axis=-1)
    for x, y, w, h in macros:
        a, b = int(x * SCALE), int(y * SCALE)
        rgb[b:b + int(h * SCALE), a:a + int(w * SCALE)] = (70, 110, 200)
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pins):
        a, b = min(int(int(x) / units * SCALE), width - 3), min(int(int(y) / units * SCALE), height - 3)
        rgb[max(b - 2, 0):b + 3, max(a - 2, 0):a + 3] = (200, 40, 40)
    rgb[[0, -1], :] = 0
    rgb[:, [0, -1]] = 0
    write_png(png_path, np.ascontiguousarray(rgb[::-1]))


if __name__ == "__main__":
    main(*sys.argv[1:3])
