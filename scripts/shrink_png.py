#!/usr/bin/env python3
"""Shrink a PNG by a whole factor, averaging each block of pixels, so that layout pictures stay small."""
import argparse
import struct
import zlib

import numpy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--factor", type=int, default=3)
args = parser.parse_args()

# Read the chunks
data = open(args.source, "rb").read()
assert data[:8] == b"\x89PNG\r\n\x1a\n", "not a PNG file"
position = 8
compressed = b""
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    if kind == b"IHDR":
        width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        compressed += body
    position += 12 + length
assert depth == 8 and color in (2, 6) and interlace == 0, "only 8-bit RGB or RGBA without interlace"
channels = 3 if color == 2 else 4

# Undo the row filters
raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8).reshape(height, 1 + width * channels)
pixels = numpy.zeros((height, width * channels), dtype=numpy.int32)
for row in range(height):
    kind = raw[row, 0]
    line = raw[row, 1:].astype(numpy.int32)
    above = pixels[row - 1] if row else numpy.zeros_like(line)
    if kind == 0:
        pixels[row] = line
    elif kind == 2:
        pixels[row] = (line + above) % 256
    else:
        current = numpy.zeros_like(line)
        for i in range(len(line)):
            left = current[i - channels] if i >= channels else 0
            upper_left = above[i - channels] if i >= channels else 0
            if kind == 1:
                value = line[i] + left
            elif kind == 3:
                value = line[i] + (left + above[i]) // 2
            else:
                estimate = left + above[i] - upper_left
                distances = (abs(estimate - left), abs(estimate - above[i]), abs(estimate - upper_left))
                value = line[i] + (left, above[i], upper_left)[distances.index(min(distances))]
            current[i] = value % 256
        pixels[row] = current

# Average blocks and write
factor = args.factor
image = pixels.reshape(height, width, channels)[: height // factor * factor, : width // factor * factor]
small = image.reshape(height // factor, factor, width // factor, factor, channels).mean(axis=(1, 3))
# Round to eight levels a channel, which the picture does not need more of and which compresses well
small = (numpy.round(small / 36.43) * 36.43).clip(0, 255).astype(numpy.uint8)
rows = b"".join(b"\x00" + small[row].tobytes() for row in range(small.shape[0]))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", small.shape[1], small.shape[0], 8, color, 0, 0, 0)
open(args.target, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"shrink_png: {width}x{height} to {small.shape[1]}x{small.shape[0]} in {args.target}")
