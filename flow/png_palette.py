"""Rewrites an RGB or RGBA PNG as an indexed one, which keeps layout pictures small."""
import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as source:
        data = source.read()
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, color = struct.unpack(">IIBB", header[:10])
    if depth != 8 or color not in (2, 6):
        sys.exit(f"{path}: only 8-bit RGB or RGBA pictures are rewritten")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                nearest = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + nearest[2]) & 0xFF
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_indexed(path, width, height, channels, rows):
    palette = {}
    indexed = []
    for line in rows:
        out = bytearray([0])
        for pixel in range(width):
            red, green, blue = line[pixel * channels:pixel * channels + 3]
            key = (red & 0xE0, green & 0xE0, blue & 0xC0)
            if key not in palette:
                palette[key] = len(palette)
            out.append(palette[key])
        indexed.append(bytes(out))
    colors = b"".join(bytes(key) for key in sorted(palette, key=palette.get))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", colors))
        out.write(chunk(b"IDAT", zlib.compress(b"".join(indexed), 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    write_indexed(sys.argv[2], *read_png(sys.argv[1]))
