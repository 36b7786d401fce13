from model import t1

SEGMENT_MAX = 1024
BEAT_BYTES = 8

# header fields: name, low bit, width
HEADER_FIELDS = (
    ("tag", 0, 16),
    ("subband", 16, 2),
    ("width", 18, 6),
    ("height", 24, 6),
    ("zero_planes", 30, 4),
    ("magnitude_planes", 34, 4),
    ("passes", 38, 6),
    ("length", 44, 11),
    ("reserved", 55, 9),
)


class Packet:
    """One code-block packet; the fields may hold illegal values on purpose."""

    def __init__(self, tag, subband, width, height, zero_planes, magnitude_planes, passes,
                 segment=b"", length=None, reserved=0, note=""):
        self.tag = tag
        self.subband = subband
        self.width = width
        self.height = height
        self.zero_planes = zero_planes
        self.magnitude_planes = magnitude_planes
        self.passes = passes
        self.segment = bytes(segment)
        self.length = len(self.segment) if length is None else length
        self.reserved = reserved
        self.note = note

    def header(self):
        word = 0
        for name, low, width in HEADER_FIELDS:
            value = getattr(self, name)
            if value < 0 or value >> width:
                raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
            word |= value << low
        return word


def unpack_header(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def header_malformed(fields):
    magnitude_planes = fields["magnitude_planes"]
    zero_planes = fields["zero_planes"]
    if fields["reserved"]:
        return True
    if not 1 <= fields["width"] <= 32 or not 1 <= fields["height"] <= 32:
        return True
    if not 1 <= magnitude_planes <= 12 or zero_planes > magnitude_planes:
        return True
    return fields["passes"] > t1.pass_count_max(magnitude_planes, zero_planes)


def input_beats(packet):
    """Beats as (tdata, tkeep, tlast)."""
    segment = packet.segment
    beats = [(packet.header(), 0xFF, 0 if segment else 1)]
    for start in range(0, len(segment), BEAT_BYTES):
        chunk = segment[start:start + BEAT_BYTES]
        last = start + BEAT_BYTES >= len(segment)
        keep = (1 << len(chunk)) - 1 if last else 0xFF
        beats.append((int.from_bytes(chunk, "little"), keep, 1 if last else 0))
    return beats


class Expected:
    def __init__(self):
        self.header_error = 0
        self.segment_error = 0
        self.packet_error = 0
        self.block_done = 0
        self.decisions = 0
        self.beats = []
        self.decoding = None

    def dropped(self):
        return self.header_error or self.segment_error


def expected_result(packet):
    fields = unpack_header(packet.header())
    result = Expected()
    if header_malformed(fields):
        result.header_error = 1
        return result
    if fields["length"] > SEGMENT_MAX:
        result.segment_error = 1
        return result

    received = len(packet.segment)
    result.packet_error = 1 if received != fields["length"] else 0
    used = packet.segment[:min(received, fields["length"])]
    width = fields["width"]
    height = fields["height"]
    decoding = t1.decode_block(used, width, height, fields["subband"],
                               fields["magnitude_planes"], fields["zero_planes"],
                               fields["passes"])
    result.block_done = 1
    result.decoding = decoding
    result.decisions = decoding.decisions
    result.beats = output_beats(decoding.coefficients, width, height)
    return result


def output_beats(coefficients, width, height):
    """Coefficient beats in stripe-column order, as 80-bit data words."""
    beats = []
    for top in range(0, height, 4):
        for x in range(width):
            word = 0
            for k in range(4):
                if top + k < height:
                    word |= (coefficients[top + k][x] & 0xFFFFF) << (20 * k)
            beats.append(word)
    return beats


def stuffing_pairs(segment):
    """Counts of 0xFF followed by 0x80 to 0x8F (carry) and by 0x90 or more (marker)."""
    carry = marker = 0
    for first, second in zip(segment, segment[1:]):
        if first == 0xFF:
            if second > 0x8F:
                marker += 1
            elif second >= 0x80:
                carry += 1
    return carry, marker
