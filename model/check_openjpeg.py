import argparse
import io
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import t1

LL, HL, LH, HH = 0, 1, 2, 3


# reversible 5/3 wavelet, ITU-T T.800 Annex F, columns first

def lift_53(signal):
    n = len(signal)
    if n == 1:
        return list(signal), []
    x = list(signal)

    def at(i):
        if i < 0:
            i = -i
        if i >= n:
            i = 2 * (n - 1) - i
        return x[i]

    for i in range(1, n, 2):
        x[i] = signal[i] - (at(i - 1) + at(i + 1)) // 2
    high = {i: x[i] for i in range(1, n, 2)}

    def odd(i):
        if i < 0:
            i = -i
        if i >= n:
            i = 2 * (n - 1) - i
        return high[i]

    low = [signal[i] + (odd(i - 1) + odd(i + 1) + 2) // 4 for i in range(0, n, 2)]
    return low, [high[i] for i in range(1, n, 2)]


def forward_53(image, levels):
    bands = []
    current = [list(row) for row in image]
    for _ in range(levels):
        height = len(current)
        width = len(current[0])
        columns_low = [[0] * width for _ in range((height + 1) // 2)]
        columns_high = [[0] * width for _ in range(height // 2)]
        for x in range(width):
            low, high = lift_53([current[y][x] for y in range(height)])
            for y, value in enumerate(low):
                columns_low[y][x] = value
            for y, value in enumerate(high):
                columns_high[y][x] = value
        split = []
        for rows in (columns_low, columns_high):
            lows, highs = [], []
            for row in rows:
                low, high = lift_53(row)
                lows.append(low)
                highs.append(high)
            split.append((lows, highs))
        (ll, hl), (lh, hh) = split
        bands.append({HL: hl, LH: lh, HH: hh})
        current = ll
    return current, bands[::-1]


# codestream reading

class HeaderBits:
    def __init__(self, data, position):
        self.data = data
        self.position = position
        self.buffer = 0
        self.count = 0

    def bit(self):
        if self.count == 0:
            self.count = 7 if self.buffer == 0xFF else 8
            self.buffer = self.data[self.position]
            self.position += 1
        self.count -= 1
        return (self.buffer >> self.count) & 1

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def align(self):
        if self.buffer == 0xFF:
            self.position += 1
        self.count = 0
        self.buffer = 0


class TagTree:
    UNKNOWN = 1 << 30

    def __init__(self, width, height):
        self.levels = []
        while True:
            self.levels.append(width)
            if width == 1 and height == 1:
                break
            width = (width + 1) // 2
            height = (height + 1) // 2
        self.value = [{} for _ in self.levels]
        self.low = [{} for _ in self.levels]

    def decode(self, bits, x, y, threshold):
        path = []
        for level, width in enumerate(self.levels):
            path.append((level, y * width + x))
            x //= 2
            y //= 2
        low = 0
        for level, index in reversed(path):
            low = max(low, self.low[level].get(index, 0))
            value = self.value[level].get(index, self.UNKNOWN)
            while low < threshold and low < value:
                if bits.bit():
                    value = low
                else:
                    low += 1
            self.value[level][index] = value
            self.low[level][index] = low
        return self.value[0][path[0][1]] < threshold


def pass_count(bits):
    if not bits.bit():
        return 1
    if not bits.bit():
        return 2
    value = bits.bits(2)
    if value != 3:
        return 3 + value
    value = bits.bits(5)
    if value != 31:
        return 6 + value
    return 37 + bits.bits(7)


def markers(data):
    position = 2
    found = {}
    while True:
        marker = int.from_bytes(data[position:position + 2], "big")
        length = int.from_bytes(data[position + 2:position + 4], "big")
        if marker == 0xFF93:
            return found, position + 2
        found.setdefault(marker, []).append(data[position + 4:position + 2 + length])
        position += 2 + length


def code_blocks(data, width, height, levels):
    """Segments of a one-tile, one-layer, one-component LRCP codestream."""
    found, position = markers(data)
    cod = found[0xFF52][0]
    if cod[0] or cod[1] or cod[2:4] != b"\x00\x01" or cod[5] != levels or cod[8]:
        raise RuntimeError("unexpected coding style %s" % cod.hex())
    block_width = 1 << (cod[6] + 2)
    block_height = 1 << (cod[7] + 2)
    qcd = found[0xFF5C][0]
    if qcd[0] & 0x1F:
        raise RuntimeError("quantization is not reversible")
    guard = qcd[0] >> 5
    exponents = [value >> 3 for value in qcd[1:]]

    # bands by resolution, with their exponent
    resolutions = []
    sizes = [(width, height)]
    for _ in range(levels):
        w, h = sizes[-1]
        sizes.append(((w + 1) // 2, (h + 1) // 2))
    lowest = sizes[levels]
    resolutions.append([(LL, lowest[0], lowest[1], exponents[0])])
    for resolution in range(1, levels + 1):
        low_w, low_h = sizes[levels - resolution + 1]
        full_w, full_h = sizes[levels - resolution]
        base = 1 + 3 * (resolution - 1)
        resolutions.append([
            (HL, full_w - low_w, low_h, exponents[base]),
            (LH, low_w, full_h - low_h, exponents[base + 1]),
            (HH, full_w - low_w, full_h - low_h, exponents[base + 2]),
        ])

    blocks = []
    for resolution, bands in enumerate(resolutions):
        bits = HeaderBits(data, position)
        present = bits.bit()
        entries = []
        for subband, band_w, band_h, exponent in bands:
            columns = (band_w + block_width - 1) // block_width
            rows = (band_h + block_height - 1) // block_height
            if not present or not columns or not rows:
                continue
            inclusion = TagTree(columns, rows)
            zero_planes = TagTree(columns, rows)
            for row in range(rows):
                for column in range(columns):
                    if not inclusion.decode(bits, column, row, 1):
                        continue
                    threshold = 1
                    while not zero_planes.decode(bits, column, row, threshold):
                        threshold += 1
                    passes = pass_count(bits)
                    length_bits = 3
                    while bits.bit():
                        length_bits += 1
                    length = bits.bits(length_bits + passes.bit_length() - 1)
                    w = min(block_width, band_w - column * block_width)
                    h = min(block_height, band_h - row * block_height)
                    entries.append(dict(resolution=resolution, subband=subband,
                                        x=column * block_width, y=row * block_height,
                                        width=w, height=h, passes=passes, length=length,
                                        zero_planes=threshold - 1,
                                        magnitude_planes=guard + exponent - 1))
        bits.align()
        position = bits.position
        for entry in entries:
            entry["segment"] = data[position:position + entry["length"]]
            position += entry["length"]
            blocks.append(entry)
    return blocks


def test_image(rng, width, height, kind):
    if kind == "noise":
        return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]
    if kind == "flat":
        return [[128 + rng.randint(-2, 2) for _ in range(width)] for _ in range(height)]
    # smooth picture with edges and texture
    image = []
    cx, cy, radius = rng.uniform(0, width), rng.uniform(0, height), rng.uniform(10, 50)
    for y in range(height):
        row = []
        for x in range(width):
            value = 90 + 60 * ((x + 2 * y) % 64) / 64
            if (x - cx) ** 2 + (y - cy) ** 2 < radius ** 2:
                value = 200 - 0.5 * y
            value += rng.gauss(0, 6 if x > width // 2 else 1)
            row.append(max(0, min(255, int(value))))
        image.append(row)
    return image


def check(image, levels, label, corrupt=False):
    from PIL import Image

    height, width = len(image), len(image[0])
    picture = Image.new("L", (width, height))
    picture.putdata([value for row in image for value in row])
    stream = io.BytesIO()
    picture.save(stream, "JPEG2000", no_jp2=True, irreversible=False,
                 num_resolutions=levels + 1, codeblock_size=(32, 32), progression="LRCP")
    data = stream.getvalue()
    decoded = Image.open(io.BytesIO(data))
    if decoded.tobytes() != bytes(value for row in image for value in row):
        raise RuntimeError("%s: the codestream is not lossless" % label)

    lowest, details = forward_53([[value - 128 for value in row] for row in image], levels)
    bands = {(0, LL): lowest}
    for resolution, band_set in enumerate(details, start=1):
        for subband, values in band_set.items():
            bands[(resolution, subband)] = values

    blocks = code_blocks(data, width, height, levels)
    failures = decisions = same_bytes = 0
    for block in blocks:
        band = bands[(block["resolution"], block["subband"])]
        expected = [row[block["x"]:block["x"] + block["width"]]
                    for row in band[block["y"]:block["y"] + block["height"]]]
        segment = block["segment"]
        if corrupt and segment:
            segment = bytearray(segment)
            segment[len(segment) // 2] ^= 0x04
        decoding = t1.decode_block(bytes(segment), block["width"], block["height"],
                                   block["subband"], block["magnitude_planes"],
                                   block["zero_planes"], block["passes"])
        decisions += decoding.decisions
        wrong = 0
        for y, row in enumerate(expected):
            for x, value in enumerate(row):
                if decoding.magnitudes[y][x] != abs(value) or \
                        (value and decoding.negative[y][x] != (value < 0)):
                    wrong += 1
        last_plane = t1.pass_plane(block["passes"] - 1, block["magnitude_planes"],
                                   block["zero_planes"])
        if last_plane != 0:
            wrong += 1
        encoding = t1.encode_block(expected, block["subband"], block["magnitude_planes"],
                                   block["zero_planes"], block["passes"])
        if encoding.segments[block["passes"]] == block["segment"]:
            same_bytes += 1
        else:
            print("  %s: resolution %d %s block at %d,%d: the model encodes other bytes" % (
                label, block["resolution"], t1.SUBBAND_NAMES[block["subband"]], block["x"],
                block["y"]))
            wrong += 1
        if wrong:
            failures += 1
            print("  %s: resolution %d %s block at %d,%d: %d samples differ" % (
                label, block["resolution"], t1.SUBBAND_NAMES[block["subband"]], block["x"],
                block["y"], wrong))
    print("%-28s blocks %3d  failed %d  decisions %7d  byte-identical re-encodings %d" % (
        label, len(blocks), failures, decisions, same_bytes))
    return failures, len(blocks)


def main():
    parser = argparse.ArgumentParser(
        description="Decode code-blocks that OpenJPEG wrote (through Pillow) with the model "
                    "and compare them with the 5/3 wavelet coefficients of the image.")
    parser.add_argument("--images", type=int, default=12)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of every segment before decoding, which must fail")
    arguments = parser.parse_args()
    try:
        import PIL.features
    except ImportError:
        sys.exit("Pillow is not installed, so nothing was checked")
    if not PIL.features.check("jpg_2000"):
        sys.exit("Pillow has no JPEG 2000 codec, so nothing was checked")

    rng = random.Random(31)
    failures = total = 0
    for index in range(arguments.images):
        kind = ("picture", "noise", "flat")[index % 3]
        width = rng.choice((64, 96, 128, 77, 33, 200))
        height = rng.choice((64, 96, 128, 45, 31, 150))
        levels = rng.choice((1, 2, 3))
        image = test_image(rng, width, height, kind)
        label = "%s %dx%d, %d levels" % (kind, width, height, levels)
        failed, count = check(image, levels, label, arguments.corrupt)
        failures += failed
        total += count
    print("%d blocks checked, %d failed" % (total, failures))
    sys.exit(1 if failures or not total else 0)


if __name__ == "__main__":
    main()
