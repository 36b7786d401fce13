import os

from model.packet import Packet, unpack_header

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")


def read_entries(path):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    if lines and lines[0].startswith("//"):
        lines = lines[1:]
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if len(entries) != count:
        raise ValueError("%s: %d entries, first line says %d" % (path, len(entries), count))
    return entries


def packets_from_stream(entries):
    """Packets as the array receives them, R taken from the beats."""
    packets = []
    index = 0
    while index < len(entries):
        header = entries[index] & ((1 << 64) - 1)
        last = (entries[index] >> 72) & 1
        index += 1
        segment = bytearray()
        while not last:
            if index >= len(entries):
                raise ValueError("stream ends inside a packet")
            entry = entries[index]
            index += 1
            data = (entry & ((1 << 64) - 1)).to_bytes(8, "little")
            last = (entry >> 72) & 1
            if last:
                keep = (entry >> 64) & 0xFF
                if keep & (keep + 1):
                    raise ValueError("tkeep %02x is not contiguous from bit 0" % keep)
                data = data[:bin(keep).count("1")]
            segment += data
        fields = unpack_header(header)
        packets.append(Packet(segment=bytes(segment), **fields))
    return packets


def read_case(name, directory=CASES_DIR):
    stream = read_entries(os.path.join(directory, name + "_in.hex"))
    output = read_entries(os.path.join(directory, name + "_out.hex"))
    blocks = read_entries(os.path.join(directory, name + "_blocks.hex"))
    return packets_from_stream(stream), output, blocks
