"""Layout pictures: the die, its macros and coloured boxes, as a PNG."""

import re
import struct
import sys
import zlib

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_layout(def_file, macro_sizes):
    """Read the die and the macros' outlines from a DEF."""
    units = None
    die = None
    macros = []
    with open(def_file) as handle:
        for line in handle:
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
            match = DIEAREA.match(line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = COMPONENT.match(line)
            if match and match.group(2) in macro_sizes:
                width, height = macro_sizes[match.group(2)]
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                macros.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        sys.exit("congestion_picture: no UNITS or DIEAREA in " + def_file)
    return die, macros


def read_macro_sizes(lef_files):
    """Read the SIZE of each MACRO in the LEF files."""
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def write_png(path, width, height, pixels):
    """Write rows of RGB triples as a PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    """A white picture of the die with the macros in grey."""

    def __init__(self, die, macros, scale):
        self.die = die
        self.scale = scale
        self.width = int((die[2] - die[0]) * scale) + 1
        self.height = int((die[3] - die[1]) * scale) + 1
        self.pixels = [[(255, 255, 255)] * self.width for _ in range(self.height)]
        for macro in macros:
            self.fill(macro, (190, 190, 190))

    def fill(self, box, colour):
        """Fill a box given in microns."""
        x0 = max(0, int((box[0] - self.die[0]) * self.scale))
        x1 = min(self.width - 1, int((box[2] - self.die[0]) * self.scale))
        y0 = max(0, int((box[1] - self.die[1]) * self.scale))
        y1 = min(self.height - 1, int((box[3] - self.die[1]) * self.scale))
        for y in range(y0, y1 + 1):
            row = self.pixels[self.height - 1 - y]
            for x in range(x0, x1 + 1):
                row[x] = colour

    def save(self, path):
        """Frame the die and write the PNG."""
        for x in range(self.width):
            self.pixels[0][x] = self.pixels[self.height - 1][x] = (0, 0, 0)
        for row in self.pixels:
            row[0] = row[self.width - 1] = (0, 0, 0)
        write_png(path, self.width, self.height, self.pixels)
