#!/usr/bin/env python3
"""Smaller copy of an 8-bit PNG picture, averaged over square blocks of pixels."""
import argparse
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--factor", type=int, default=3)
arguments = parser.parse_args()

data = open(arguments.source, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"shrink_png: {arguments.source} is not a PNG file")

# Chunks
header = None
compressed = b""
position = 8
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    if kind == b"IHDR":
        header = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        compressed += body
    position += 12 + length
width, height, depth, colour, _, _, interlace = header
channels = {2: 3, 6: 4}.get(colour)
if depth != 8 or channels is None or interlace:
    sys.exit(f"shrink_png: only 8-bit RGB or RGBA without interlace is read, not {header}")

# Scanline filters undone
raw = zlib.decompress(compressed)
stride = width * channels
pixels = numpy.zeros((height, stride), dtype=numpy.int32)
previous = numpy.zeros(stride, dtype=numpy.int32)
for row in range(height):
    start = row * (stride + 1)
    kind = raw[start]
    line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
    if kind == 0:
        current = line
    elif kind == 2:
        current = (line + previous) & 0xFF
    else:
        current = numpy.zeros(stride, dtype=numpy.int32)
        for index in range(stride):
            left = current[index - channels] if index >= channels else 0
            up = previous[index]
            upper_left = previous[index - channels] if index >= channels else 0
            if kind == 1:
                predictor = left
            elif kind == 3:
                predictor = (left + up) // 2
            elif kind == 4:
                estimate = left + up - upper_left
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - upper_left))
                predictor = (left, up, upper_left)[distances.index(min(distances))]
            else:
                sys.exit(f"shrink_png: unknown filter {kind} on row {row}")
            current[index] = (line[index] + predictor) & 0xFF
    pixels[row] = current
    previous = current

# Block average
factor = arguments.factor
image = pixels.reshape(height, width, channels)
height_out, width_out = height // factor, width // factor
image = image[:height_out * factor, :width_out * factor]
small = image.reshape(height_out, factor, width_out, factor, channels).mean(axis=(1, 3)).round().astype(numpy.uint8)

# PNG out, no filters
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + small[row].tobytes() for row in range(height_out))
with open(arguments.output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_out, height_out, 8, colour, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{arguments.output}: {width_out} by {height_out} from {width} by {height}")
