from model import mq

SUBBAND_NAMES = ("LL", "HL", "LH", "HH")

# context labels of ITU-T T.800 Annex D
SIGN_FIRST = 9
REFINE_FIRST = 14
RUN_LENGTH = 17
UNIFORM = 18
CONTEXT_COUNT = 19
INITIAL_STATES = {0: 4, RUN_LENGTH: 3, UNIFORM: 46}

CLEANUP, SIGNIFICANCE, REFINEMENT = "CU", "SP", "MR"


def context_name(context):
    if context < SIGN_FIRST:
        return "ZC%d" % context
    if context < REFINE_FIRST:
        return "SC%d" % context
    if context < RUN_LENGTH:
        return "MR%d" % context
    return "RL" if context == RUN_LENGTH else "UNI"


def zero_coding_label(subband, h, v, d):
    if subband == 1:
        h, v = v, h
    if subband == 3:
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv >= 1 else 6
        if d == 1:
            return 5 if hv >= 2 else 4 if hv == 1 else 3
        return 2 if hv >= 2 else hv
    if h == 2:
        return 8
    if h == 1:
        return 7 if v >= 1 else 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    return 2 if d >= 2 else d


# zero coding table indexed by subband, then 5 * (3 * h + v) + d
ZC_TABLE = tuple(
    tuple(zero_coding_label(s, h, v, d) for h in range(3) for v in range(3) for d in range(5))
    for s in range(4))

# sign coding, indexed by 3 * (h + 1) + (v + 1): (context, xor bit)
SC_TABLE = (
    (13, 1), (12, 1), (11, 1),
    (10, 1), (9, 0), (10, 0),
    (11, 0), (12, 0), (13, 0),
)


def pass_count_max(magnitude_planes, zero_planes):
    planes = magnitude_planes - zero_planes
    return 3 * planes - 2 if planes > 0 else 0


def pass_kind(index):
    if index % 3 == 0:
        return CLEANUP
    return SIGNIFICANCE if index % 3 == 1 else REFINEMENT


def pass_plane(index, magnitude_planes, zero_planes):
    return magnitude_planes - zero_planes - 1 - (index + 2) // 3


class Coder:
    """Pass logic of T.800 D.3, shared by the encoder and the decoder."""

    def __init__(self, width, height, subband, source=None):
        self.width = width
        self.height = height
        self.subband = subband
        self.stride = width + 2
        size = self.stride * (height + 2)
        self.sig = [0] * size
        self.neg = [0] * size
        self.visit = [0] * size
        self.refined = [0] * size
        self.mag = [0] * size
        self.source_mag = [0] * size
        self.source_neg = [0] * size
        if source is not None:
            for y in range(height):
                for x in range(width):
                    value = source[y][x]
                    i = (y + 1) * self.stride + x + 1
                    self.source_mag[i] = abs(value)
                    self.source_neg[i] = 1 if value < 0 else 0
        self.zc = ZC_TABLE[subband]
        self.scan = []
        for top in range(0, height, 4):
            rows = min(4, height - top)
            for x in range(width):
                column = [(top + k + 1) * self.stride + x + 1 for k in range(rows)]
                self.scan.append((x, top, column))
        self.position = (0, 0)
        self.code = None

    def neighbours(self, i):
        sig = self.sig
        s = self.stride
        h = sig[i - 1] + sig[i + 1]
        v = sig[i - s] + sig[i + s]
        d = sig[i - s - 1] + sig[i - s + 1] + sig[i + s - 1] + sig[i + s + 1]
        return h, v, d

    def code_sign(self, i):
        sig = self.sig
        neg = self.neg
        s = self.stride
        h = sig[i - 1] * (1 - 2 * neg[i - 1]) + sig[i + 1] * (1 - 2 * neg[i + 1])
        v = sig[i - s] * (1 - 2 * neg[i - s]) + sig[i + s] * (1 - 2 * neg[i + s])
        h = max(-1, min(1, h))
        v = max(-1, min(1, v))
        context, xor = SC_TABLE[3 * (h + 1) + v + 1]
        bit = self.code(context, self.source_neg[i] ^ xor)
        self.neg[i] = bit ^ xor

    def become_significant(self, i, plane):
        self.sig[i] = 1
        self.mag[i] |= 1 << plane
        self.code_sign(i)

    def significance_pass(self, plane):
        sig = self.sig
        zc = self.zc
        for x, top, column in self.scan:
            for k, i in enumerate(column):
                if sig[i]:
                    continue
                h, v, d = self.neighbours(i)
                if h + v + d == 0:
                    continue
                self.position = (x, top + k)
                self.visit[i] = 1
                if self.code(zc[5 * (3 * h + v) + d], (self.source_mag[i] >> plane) & 1):
                    self.become_significant(i, plane)

    def refinement_pass(self, plane):
        sig = self.sig
        visit = self.visit
        for x, top, column in self.scan:
            for k, i in enumerate(column):
                if not sig[i] or visit[i]:
                    continue
                self.position = (x, top + k)
                if self.refined[i]:
                    context = REFINE_FIRST + 2
                else:
                    h, v, d = self.neighbours(i)
                    context = REFINE_FIRST + (1 if h + v + d else 0)
                bit = self.code(context, (self.source_mag[i] >> plane) & 1)
                self.mag[i] |= bit << plane
                self.refined[i] = 1

    def cleanup_pass(self, plane):
        sig = self.sig
        visit = self.visit
        zc = self.zc
        source = self.source_mag
        for x, top, column in self.scan:
            start = 0
            if len(column) == 4:
                quiet = True
                for i in column:
                    if sig[i] or visit[i] or sum(self.neighbours(i)):
                        quiet = False
                        break
                if quiet:
                    self.position = (x, top)
                    bits = [(source[i] >> plane) & 1 for i in column]
                    nonzero = 1 if any(bits) else 0
                    if not self.code(RUN_LENGTH, nonzero):
                        continue
                    wanted = bits.index(1) if nonzero else 0
                    first = self.code(UNIFORM, wanted >> 1) << 1
                    first |= self.code(UNIFORM, wanted & 1)
                    self.position = (x, top + first)
                    self.become_significant(column[first], plane)
                    start = first + 1
            for k in range(start, len(column)):
                i = column[k]
                if sig[i] or visit[i]:
                    continue
                self.position = (x, top + k)
                h, v, d = self.neighbours(i)
                if self.code(zc[5 * (3 * h + v) + d], (source[i] >> plane) & 1):
                    self.become_significant(i, plane)
        for i in range(len(visit)):
            visit[i] = 0

    def run_pass(self, index, magnitude_planes, zero_planes):
        kind = pass_kind(index)
        plane = pass_plane(index, magnitude_planes, zero_planes)
        if kind == CLEANUP:
            self.cleanup_pass(plane)
        elif kind == SIGNIFICANCE:
            self.significance_pass(plane)
        else:
            self.refinement_pass(plane)

    def coefficients(self, last_plane):
        # 2m' + 2^K in half steps of plane 0, planes below K cleared
        values = []
        keep = ~((1 << last_plane) - 1)
        for y in range(self.height):
            row = []
            for x in range(self.width):
                i = (y + 1) * self.stride + x + 1
                if self.sig[i]:
                    value = 2 * (self.mag[i] & keep) + (1 << last_plane)
                    row.append(-value if self.neg[i] else value)
                else:
                    row.append(0)
            values.append(row)
        return values

    def samples(self, array):
        return [[array[(y + 1) * self.stride + x + 1] for x in range(self.width)]
                for y in range(self.height)]


def new_contexts():
    return mq.Contexts(CONTEXT_COUNT, INITIAL_STATES)


def zero_block(width, height):
    return [[0] * width for _ in range(height)]


class Encoding:
    """Segments and reconstructions for every pass count 0 to passes."""

    def __init__(self):
        self.segments = [b""]
        self.decisions = [0]
        self.coefficients = []
        self.passes = 0


def encode_block(values, subband, magnitude_planes, zero_planes, passes=None):
    height = len(values)
    width = len(values[0])
    limit = 1 << (magnitude_planes - zero_planes)
    for row in values:
        for value in row:
            if abs(value) >= limit:
                raise ValueError("magnitude %d needs more than Mb - P planes" % value)
    maximum = pass_count_max(magnitude_planes, zero_planes)
    if passes is None:
        passes = maximum
    if passes > maximum:
        raise ValueError("%d passes, at most %d" % (passes, maximum))

    coder = Coder(width, height, subband, values)
    encoder = mq.Encoder(new_contexts())
    result = Encoding()
    result.passes = passes
    result.coefficients.append(zero_block(width, height))
    count = [0]

    def code(context, bit):
        count[0] += 1
        encoder.encode(context, bit)
        return bit

    coder.code = code
    for index in range(passes):
        coder.run_pass(index, magnitude_planes, zero_planes)
        result.segments.append(encoder.copy().flush())
        result.decisions.append(count[0])
        result.coefficients.append(
            coder.coefficients(pass_plane(index, magnitude_planes, zero_planes)))
    return result


class Decoding:
    def __init__(self):
        self.magnitudes = None
        self.significant = None
        self.negative = None
        self.coefficients = None
        self.decisions = 0
        self.decisions_by_kind = {CLEANUP: 0, SIGNIFICANCE: 0, REFINEMENT: 0}
        self.code_outside = False
        self.code_overflow = False
        self.trace = None


def decode_block(segment, width, height, subband, magnitude_planes, zero_planes, passes,
                 trace=False, decoder_class=mq.Decoder):
    coder = Coder(width, height, subband)
    result = Decoding()
    if passes == 0:
        result.magnitudes = zero_block(width, height)
        result.significant = zero_block(width, height)
        result.negative = zero_block(width, height)
        result.coefficients = zero_block(width, height)
        result.trace = []
        return result

    decoder = decoder_class(bytes(segment), new_contexts())
    current = [0, CLEANUP, 0]
    records = []

    if trace:
        def code(context, bit):
            index = decoder.contexts.index[context]
            mps = decoder.contexts.mps[context]
            a, c = decoder.a, decoder.c
            decided = decoder.decode(context)
            x, y = coder.position
            records.append((len(records), current[0], current[1], current[2], x, y,
                            context, index, mps, a, c, decided))
            return decided
    else:
        def code(context, bit):
            return decoder.decode(context)

    coder.code = code
    for index in range(passes):
        current[0] = index
        current[1] = pass_kind(index)
        current[2] = pass_plane(index, magnitude_planes, zero_planes)
        before = decoder.count
        coder.run_pass(index, magnitude_planes, zero_planes)
        result.decisions_by_kind[current[1]] += decoder.count - before
    last_plane = pass_plane(passes - 1, magnitude_planes, zero_planes)
    result.magnitudes = coder.samples(coder.mag)
    result.significant = coder.samples(coder.sig)
    result.negative = coder.samples(coder.neg)
    result.coefficients = coder.coefficients(last_plane)
    result.decisions = decoder.count
    result.code_outside = decoder.outside
    result.code_overflow = decoder.overflow
    result.trace = records
    return result


TRACE_FIELDS = ("decision", "pass", "kind", "plane", "x", "y", "context", "state", "mps",
                "a", "c", "bit")


def decision_trace(segment, width, height, subband, magnitude_planes, zero_planes, passes):
    """Decisions in decode order as (context label, bit)."""
    result = decode_block(segment, width, height, subband, magnitude_planes, zero_planes,
                          passes, trace=True)
    return [(context_name(record[6]), record[11]) for record in result.trace]
