#!/usr/bin/env python3
# Palette PNG writer

import struct
import sys
import zlib


def read_png(path):
    data = open(path, 'rb').read()
    position = 8
    compressed = b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b'IHDR':
            width, height, depth, colour, _, _, interlace = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f'{path}: only 8-bit RGB or RGBA without interlace is read')
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            above = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + above) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + above) // 2) & 255
            elif kind == 4:
                guess = left + above - corner
                nearest = min((abs(guess - left), 0, left), (abs(guess - above), 1, above), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + nearest[2]) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_palette_png(path, width, height, channels, rows, levels):
    step = 255 / (levels - 1)
    palette = {}
    indices = bytearray()
    for line in rows:
        indices.append(0)
        for pixel in range(width):
            red, green, blue = line[pixel * channels:pixel * channels + 3]
            colour = tuple(int(round(round(value / step) * step)) for value in (red, green, blue))
            if colour not in palette:
                palette[colour] = len(palette)
            indices.append(palette[colour])
    if len(palette) > 256:
        sys.exit(f'{path}: {len(palette)} colours left, more than a palette holds')
    table = b''.join(bytes(colour) for colour in sorted(palette, key=palette.get))

    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))

    header = struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)
    with open(path, 'wb') as output:
        output.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'PLTE', table)
                     + chunk(b'IDAT', zlib.compress(bytes(indices), 9)) + chunk(b'IEND', b''))
    return len(palette)


# Reduce each channel to a few levels and write the picture with a palette
source, target = sys.argv[1], sys.argv[2]
levels = int(sys.argv[3]) if len(sys.argv) > 3 else 6
width, height, channels, rows = read_png(source)
colours = write_palette_png(target, width, height, channels, rows, levels)
print(f'{target}: {width} x {height}, {colours} colours')
