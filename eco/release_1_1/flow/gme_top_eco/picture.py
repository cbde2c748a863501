"""usage: picture.py DUMP PNG WIDTH"""

import struct
import sys
import zlib

import numpy

COLOURS = {"cell": (110, 110, 110), "macro": (70, 80, 160), "eco": (230, 30, 30), "repair": (250, 160, 0)}


def main():
    dump, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lines = [line.split() for line in open(dump)]
    x0, y0, x1, y1 = map(float, lines[0][1:])
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for order in ("macro", "cell", "repair", "eco"):
        for kind, *box in lines[1:]:
            if kind != order:
                continue
            left, bottom, right, top = map(float, box)
            columns = slice(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1))
            rows = slice(max(0, int((y1 - top) * scale)), min(height, int((y1 - bottom) * scale) + 1))
            image[rows, columns] = COLOURS[kind]
            if kind in ("cell", "eco", "repair") and columns.start < width:
                image[rows, columns.start] = (0, 0, 0)
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    with open(png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
