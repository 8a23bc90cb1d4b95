"""Copies a file with one byte inverted; in a GDS, a coordinate byte outside the time records."""

import argparse
import os
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from manifest_compare import CompareError, stamp_offsets  # noqa: E402

XY = 0x1003


def coordinate_byte(data, path, start):
    """Last byte of the first XY record at or after start."""
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind == XY and position >= start and length > 4:
            return position + length - 1
        position += length
    raise CompareError(f"{path}: no coordinate record after byte {start}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", action="store_true", help="flip a coordinate byte of the GDS's middle")
    args = parser.parse_args()

    data = bytearray(Path(args.source).read_bytes())
    try:
        if args.gds:
            stamps = stamp_offsets(data, args.source)
            offset = coordinate_byte(data, args.source, len(data) // 2)
            if any(stamp <= offset < stamp + 24 for stamp in stamps):
                raise CompareError(f"byte {offset} lies in a time record")
        else:
            offset = len(data) // 2
    except CompareError as error:
        sys.exit(f"flip_byte: {error}")
    data[offset] ^= 0xFF
    # The copy may be a hard link to the source: the link is replaced, not written through.
    if os.path.lexists(args.out):
        os.unlink(args.out)
    Path(args.out).write_bytes(data)
    print(f"flip_byte: {args.out}, byte {offset} of {len(data)} inverted")


if __name__ == "__main__":
    main()
