#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# png_palette.py  Layout picture as a small palette PNG
# ---------------------------------------------------------------------------
"""Reduce an RGB or RGBA PNG to a palette PNG.

usage: png_palette.py INPUT.png OUTPUT.png [LEVELS]

Each channel is rounded to LEVELS steps (6 gives at most 216 colours), the
alpha channel is dropped, and the result is written with one palette entry
for every colour that is used.
"""

import struct
import sys
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def fail(message):
    sys.exit(f"png_palette: {message}")


def chunks(data, path):
    if data[:8] != SIGNATURE:
        fail(f"{path} is not a PNG file")
    position = 8
    while position < len(data):
        if position + 8 > len(data):
            fail(f"{path} ends inside a chunk header")
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        if len(body) != length:
            fail(f"{path} ends inside chunk {kind!r}")
        position += 12 + length
        yield kind, body


def paeth(left, up, up_left):
    estimate = left + up - up_left
    distance_left = np.abs(estimate - left)
    distance_up = np.abs(estimate - up)
    distance_up_left = np.abs(estimate - up_left)
    pick_left = (distance_left <= distance_up) & (distance_left <= distance_up_left)
    pick_up = ~pick_left & (distance_up <= distance_up_left)
    return np.where(pick_left, left, np.where(pick_up, up, up_left))


def unfilter_line(kind, line, previous, pixel_bytes):
    # Left-neighbour filters run pixel by pixel, because each byte depends
    # on the one already decoded before it
    if kind == 0:
        return line
    if kind == 2:
        return (line + previous) & 255
    current = np.zeros_like(line)
    for start in range(0, len(line), pixel_bytes):
        span = slice(start, start + pixel_bytes)
        left = current[start - pixel_bytes:start] if start else np.zeros(pixel_bytes, np.int32)
        up = previous[span]
        up_left = previous[start - pixel_bytes:start] if start else np.zeros(pixel_bytes, np.int32)
        if kind == 1:
            predicted = left
        elif kind == 3:
            predicted = (left + up) // 2
        elif kind == 4:
            predicted = paeth(left, up, up_left)
        else:
            fail(f"unknown filter type {kind}")
        current[span] = (line[span] + predicted) & 255
    return current


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = None
    compressed = b""
    for kind, body in chunks(data, path):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if header is None or not compressed:
        fail(f"{path} has no header or no image data")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    pixel_bytes = 3 if colour == 2 else 4
    stride = width * pixel_bytes
    raw = zlib.decompress(compressed)
    if len(raw) != height * (stride + 1):
        fail(f"{path}: image data holds {len(raw)} bytes, {height * (stride + 1)} expected")

    image = np.zeros((height, stride), np.int32)
    previous = np.zeros(stride, np.int32)
    for row in range(height):
        start = row * (stride + 1)
        line = np.frombuffer(raw[start + 1:start + 1 + stride], np.uint8).astype(np.int32)
        previous = unfilter_line(raw[start], line, previous, pixel_bytes)
        image[row] = previous
    return image.reshape(height, width, pixel_bytes)[:, :, :3]


def chunk(kind, body):
    checksum = zlib.crc32(kind + body) & 0xFFFFFFFF
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", checksum)


def write_palette_png(path, image, levels):
    steps = np.rint(image.astype(np.float64) * (levels - 1) / 255).astype(np.int32)
    code = (steps[:, :, 0] * levels + steps[:, :, 1]) * levels + steps[:, :, 2]
    used = np.unique(code)
    index = np.zeros(levels ** 3, np.int32)
    index[used] = np.arange(len(used))
    palette = np.stack([used // (levels * levels), (used // levels) % levels, used % levels], axis=1)
    palette = (palette * 255 // (levels - 1)).astype(np.uint8)

    pixels = index[code].astype(np.uint8)
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    data = (SIGNATURE
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", palette.tobytes())
            + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))
    with open(path, "wb") as handle:
        handle.write(data)
    return width, height, len(used), len(data)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    levels = int(sys.argv[3]) if len(sys.argv) == 4 else 6
    if not 2 <= levels <= 6:
        fail("LEVELS must lie between 2 and 6, so that the palette holds at most 256 colours")
    image = read_png(sys.argv[1])
    width, height, colours, size = write_palette_png(sys.argv[2], image, levels)
    print(f"{sys.argv[2]}: {width} x {height} px, {colours} colours, {size} bytes")


if __name__ == "__main__":
    main()
