#!/usr/bin/env python3

import argparse
import math
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

# The viewer leaves out cells that come out below about a pixel, so the
# layout is drawn at 0.2 um a pixel or finer and averaged down.
DRAWN_UM_PER_PIXEL = 0.2

RENDER = """
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
read_def {def_file}
set options {{}}
foreach control {{"Nets/Power" "Nets/Ground" "Misc/Instances/Names"}} {{
  lappend options -display_option [list $control false]
}}
save_image -width {width} {{*}}$options {png}
"""


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 8
    chunks = []
    width = height = colour = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if depth != 8 or colour not in (2, 6) or body[12] != 0:
                raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    channels = 4 if colour == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for index in range(height):
        kind = rows[index, 0]
        line = rows[index, 1:].astype(numpy.int32)
        if kind == 1:
            for start in range(channels):
                line[start::channels] = numpy.cumsum(line[start::channels]) % 256
        elif kind == 2:
            line = (line + previous) % 256
        elif kind in (3, 4):
            for column in range(stride):
                left = line[column - channels] if column >= channels else 0
                above = previous[column]
                if kind == 3:
                    guess = (left + above) // 2
                else:
                    corner = previous[column - channels] if column >= channels else 0
                    estimate = left + above - corner
                    distances = (abs(estimate - left), abs(estimate - above), abs(estimate - corner))
                    guess = (left, above, corner)[distances.index(min(distances))]
                line[column] = (line[column] + guess) % 256
        image[index] = line
        previous = line
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws a small PNG of a placed or routed layout.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        header = handle.read(100000)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    corners = [float(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
    die_width = (corners[2] - corners[0]) / scale
    oversample = max(1, math.ceil(die_width / (DRAWN_UM_PER_PIXEL * arguments.width)))

    with tempfile.TemporaryDirectory() as folder:
        large = os.path.join(folder, "large.png")
        script = os.path.join(folder, "render.tcl")
        with open(script, "w") as handle:
            handle.write(RENDER.format(lefs=" ".join(os.path.abspath(lef) for lef in arguments.lef),
                                       def_file=os.path.abspath(arguments.def_file),
                                       width=arguments.width * oversample, png=large))
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        run = subprocess.run([arguments.openroad, "-no_init", "-exit", script], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0 or not os.path.exists(large):
            sys.stdout.write(run.stdout)
            return 1
        image = read_png(large)

    height = image.shape[0] // oversample * oversample
    width = image.shape[1] // oversample * oversample
    blocks = image[:height, :width].reshape(height // oversample, oversample, width // oversample, oversample, 3)
    small = blocks.mean(axis=(1, 3))

    # Sixteen levels a channel keep the file small without visible banding.
    small = (numpy.round(small / 17.0) * 17.0).clip(0, 255).astype(numpy.uint8)
    write_png(arguments.png, small)
    print(f"{arguments.png}: {small.shape[1]} x {small.shape[0]} pixels, {os.path.getsize(arguments.png)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
