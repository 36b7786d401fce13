import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import t1
from model.casefile import CASES_DIR, read_case
from model.packet import expected_result


def main():
    parser = argparse.ArgumentParser(
        description="Print the MQ decisions of one block of a test case in decode order, "
                    "with the context state, A and C before each decision.")
    parser.add_argument("case", help="case name, as in tests/cases/NAME_in.hex")
    parser.add_argument("block", type=int, help="packet number in the case, from 0")
    parser.add_argument("--cases", default=CASES_DIR, help="folder of the case files")
    arguments = parser.parse_args()

    packets, _, _ = read_case(arguments.case, arguments.cases)
    if not 0 <= arguments.block < len(packets):
        sys.exit("%s has %d packets" % (arguments.case, len(packets)))
    packet = packets[arguments.block]
    result = expected_result(packet)
    print("tag %04x  subband %s  %dx%d  P %d  Mb %d  N %d  L %d  R %d" % (
        packet.tag, t1.SUBBAND_NAMES[packet.subband], packet.width, packet.height,
        packet.zero_planes, packet.magnitude_planes, packet.passes, packet.length,
        len(packet.segment)))
    if result.dropped():
        print("dropped: %s" % ("HDR_ERR" if result.header_error else "SEG_ERR"))
        return
    if result.packet_error:
        print("PKT_ERR, decoded from %d bytes" % min(packet.length, len(packet.segment)))

    used = packet.segment[:min(packet.length, len(packet.segment))]
    decoding = t1.decode_block(used, packet.width, packet.height, packet.subband,
                               packet.magnitude_planes, packet.zero_planes, packet.passes,
                               trace=True)
    print("%6s %4s %2s %5s %2s %2s %4s %5s %3s %4s %8s %2s" % (
        "number", "pass", "", "plane", "x", "y", "ctx", "state", "mps", "a", "c", "d"))
    for number, index, kind, plane, x, y, context, state, mps, a, c, bit in decoding.trace:
        print("%6d %4d %2s %5d %2d %2d %4s %5d %3d %04x %08x %2d" % (
            number, index, kind, plane, x, y, t1.context_name(context), state, mps, a, c, bit))
    print("decisions %d" % decoding.decisions)


if __name__ == "__main__":
    main()
