"""Command line: python3 -m dbf_host read ID | write CONTROL 0x102 | capture 1200 0 out.csv"""

import argparse
import sys

from . import registers as reg
from .client import Client, UdpTransport


def number(text):
    return int(text, 0)


def address(text):
    name, _, index = text.partition("[")
    try:
        return number(text)
    except ValueError:
        return reg.address_of(name, int(index.rstrip("]")) if index else None)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dbf_host")
    commands = parser.add_subparsers(dest="command", required=True)
    read = commands.add_parser("read", help="read registers by name or address")
    read.add_argument("register", type=address)
    read.add_argument("count", type=number, nargs="?", default=1)
    write = commands.add_parser("write", help="write registers by name or address")
    write.add_argument("register", type=address)
    write.add_argument("values", type=number, nargs="+")
    capture = commands.add_parser("capture", help="capture and read back all eight antennas")
    capture.add_argument("frame", type=number)
    capture.add_argument("offset", type=number)
    capture.add_argument("output", help="CSV file, one line per sample, I and Q per antenna")
    arguments = parser.parse_args(argv)

    client = Client(UdpTransport())
    if arguments.command == "read":
        for step, word in enumerate(client.read(arguments.register, arguments.count)):
            print("0x%05x 0x%08x" % (arguments.register + step, word))
    elif arguments.command == "write":
        client.write(arguments.register, arguments.values)
    else:
        samples, first = client.capture(arguments.frame, arguments.offset)
        with open(arguments.output, "w") as output:
            output.write("# first sample at frame %d offset %d\n" % first)
            for index in range(reg.CAPTURE_SAMPLES):
                output.write(",".join("%d,%d" % samples[antenna][index]
                                      for antenna in range(reg.ANTENNAS)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
