# probability estimation, ITU-T T.800 Table C.2: (Qe, NMPS, NLPS, SWITCH)
QE_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)


class Contexts:
    def __init__(self, count, initial):
        self.index = [0] * count
        self.mps = [0] * count
        for context, state in initial.items():
            self.index[context] = state

    def copy(self):
        other = Contexts.__new__(Contexts)
        other.index = list(self.index)
        other.mps = list(self.mps)
        return other


class Encoder:
    def __init__(self, contexts):
        self.contexts = contexts
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.out = bytearray()
        # byte before the segment start, never emitted
        self.b = 0
        self.started = False

    def copy(self):
        other = Encoder.__new__(Encoder)
        other.contexts = self.contexts.copy()
        other.a = self.a
        other.c = self.c
        other.ct = self.ct
        other.out = bytearray(self.out)
        other.b = self.b
        other.started = self.started
        return other

    def _put(self, value):
        if self.started:
            self.out.append(self.b)
        self.started = True
        self.b = value

    def _byte_out(self):
        if self.b == 0xFF:
            self._put(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self._put(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            self.b += 1
            if self.b == 0xFF:
                self.c &= 0x7FFFFFF
                self._put(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                # the carry went into the byte before, so bit 27 is dropped
                self._put((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def _renorm(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def encode(self, context, bit):
        contexts = self.contexts
        index = contexts.index[context]
        qe, nmps, nlps, switch = QE_TABLE[index]
        self.a -= qe
        if bit == contexts.mps[context]:
            if self.a & 0x8000 == 0:
                if self.a < qe:
                    self.a = qe
                else:
                    self.c += qe
                contexts.index[context] = nmps
                self._renorm()
            else:
                self.c += qe
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                contexts.mps[context] ^= 1
            contexts.index[context] = nlps
            self._renorm()

    def flush(self):
        # FLUSH with SETBITS, and a final 0xFF is dropped
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        data = bytearray(self.out)
        if self.started and self.b != 0xFF:
            data.append(self.b)
        return bytes(data)


class Decoder:
    def __init__(self, data, contexts):
        self.data = data
        self.length = len(data)
        self.contexts = contexts
        self.position = 0
        self.count = 0
        # set when a corrupted segment drives C past A or out of 32 bits
        self.outside = False
        self.overflow = False
        self.c = self._byte(0) << 16
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000
        self.outside = self.c >> 16 >= self.a

    def _byte(self, position):
        if position < self.length:
            return self.data[position]
        return 0xFF

    def _byte_in(self):
        # a marker (0xFF then 0x90 or more) stops the reads and feeds ones
        if self._byte(self.position) == 0xFF:
            if self._byte(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self._byte(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self._byte(self.position) << 8
            self.ct = 8
        if self.c >> 32:
            self.overflow = True
        self.c &= 0xFFFFFFFF

    def _renorm(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            if self.c >> 31:
                self.overflow = True
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, context):
        self.count += 1
        contexts = self.contexts
        index = contexts.index[context]
        qe, nmps, nlps, switch = QE_TABLE[index]
        mps = contexts.mps[context]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                bit = mps
                contexts.index[context] = nmps
            else:
                bit = 1 - mps
                if switch:
                    contexts.mps[context] = bit
                contexts.index[context] = nlps
            self.a = qe
            self._renorm()
        else:
            self.c -= qe << 16
            if self.a & 0x8000 == 0:
                if self.a < qe:
                    bit = 1 - mps
                    if switch:
                        contexts.mps[context] = bit
                    contexts.index[context] = nlps
                else:
                    bit = mps
                    contexts.index[context] = nmps
                self._renorm()
            else:
                bit = mps
        if self.c >> 16 >= self.a:
            self.outside = True
        return bit
