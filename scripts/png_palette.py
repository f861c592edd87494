#!/usr/bin/env python3
"""Rewrites a true-colour PNG with a palette, so that layout pictures stay small in the repository."""
import struct
import sys
import zlib


def chunks(data):
    offset = 8
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        yield kind, data[offset + 8:offset + 8 + length]
        offset += 12 + length


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows, previous, offset = [], bytearray(stride), 0
    for _ in range(height):
        kind, line = raw[offset], bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                best = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))[2]
                line[index] = (line[index] + best) & 255
        rows.append(line)
        previous = line
    return rows


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF)


def main():
    path = sys.argv[1]
    data = open(path, "rb").read()
    header = dict(chunks(data))[b"IHDR"]
    width, height, depth, colour = struct.unpack(">IIBB", header[:10])
    if depth != 8 or colour not in (2, 6):
        sys.exit(f"{path}: not an 8-bit true-colour PNG")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(payload for kind, payload in chunks(data) if kind == b"IDAT"))
    palette, indices = {}, bytearray()
    for line in unfilter(raw, width, height, channels):
        indices.append(0)
        for x in range(width):
            red, green, blue = line[x * channels:x * channels + 3]
            # Rounded to 3-3-2 bits, so that the palette never passes 256 colours
            key = (red & 0xE0, green & 0xE0, blue & 0xC0)
            if key not in palette:
                palette[key] = len(palette)
            indices.append(palette[key])
    table = b"".join(bytes(colour) for colour in sorted(palette, key=palette.get))
    output = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    output += chunk(b"PLTE", table) + chunk(b"IDAT", zlib.compress(bytes(indices), 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
