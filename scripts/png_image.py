# Palette PNG writer for the project's pictures
import struct
import zlib

import numpy


def write_png(path, image):
    colours = sorted({tuple(int(v) for v in c) for c in numpy.unique(image.reshape(-1, 3), axis=0)})
    index = {c: i for i, c in enumerate(colours)}
    height, width, _ = image.shape
    lookup = numpy.zeros(256 ** 3, dtype=numpy.uint8)
    for colour, i in index.items():
        lookup[(colour[0] << 16) | (colour[1] << 8) | colour[2]] = i
    packed = (image[:, :, 0].astype(numpy.uint32) << 16) | (image[:, :, 1].astype(numpy.uint32) << 8) | image[:, :, 2]
    pixels = lookup[packed]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(bytes(c) for c in colours)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
