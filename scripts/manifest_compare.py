"""Compares a hand-off folder with a committed manifest: every file byte for byte, the GDS but for its time stamps."""

import argparse
import csv
import datetime
import hashlib
import multiprocessing
import os
import re
import struct
import sys

STAMP_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR: modification and access time
ENDLIB = 0x0400


class CompareError(Exception):
    pass


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def stamp_offsets(data, path):
    offsets = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise CompareError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise CompareError(f"{path}: record of length {length} at byte {position} does not fit")
        if kind in STAMP_RECORDS:
            if length != 28:
                raise CompareError(f"{path}: time record of length {length} at byte {position}")
            offsets.append(position + 4)
        position += length
        if kind == ENDLIB:
            break
    else:
        raise CompareError(f"{path}: no end of library record")
    if not offsets:
        raise CompareError(f"{path}: no time stamp record, not a GDS library")
    return offsets


def stamps_of(data, offsets):
    return sorted({struct.unpack(">12h", data[offset:offset + 24]) for offset in offsets})


def stamp_bytes(moment):
    fields = (moment.year, moment.month, moment.day, moment.hour, moment.minute, moment.second) * 2
    return struct.pack(">12h", *fields)


def restamp(data, offsets, moment):
    """Sets every time record of the bytearray in place."""
    packed = stamp_bytes(moment)
    for offset in offsets:
        data[offset:offset + 24] = packed
    return data


def read_manifest(path):
    if not os.path.isfile(path):
        raise CompareError(f"no manifest {path}")
    with open(path, newline="") as source:
        rows = [(number, row) for number, row in enumerate(csv.reader(source), start=1)
                if row and not row[0].startswith("#")]
    if not rows or rows[0][1] != ["file", "bytes", "sha256"]:
        raise CompareError(f"{path}: header is not file,bytes,sha256")
    entries = {}
    for number, row in rows[1:]:
        if len(row) != 3 or not row[0] or "/" in row[0] or not row[1].isdigit() \
                or not re.fullmatch(r"[0-9a-f]{64}", row[2]):
            raise CompareError(f"{path} line {number}: cannot read the row {row}")
        if row[0] in entries:
            raise CompareError(f"{path} line {number}: {row[0]} listed twice")
        entries[row[0]] = (int(row[1]), row[2])
    if not entries:
        raise CompareError(f"{path}: no file listed")
    return entries


def parse_moment(text):
    try:
        return datetime.datetime.strptime(text, "%Y-%m-%d %H:%M:%S")
    except ValueError:
        raise CompareError(f"cannot read the time {text!r} (YYYY-MM-DD HH:MM:SS)")


# STAMP SEARCH
# Each worker reads the GDS once and restamps its own copy in place.
_search = {}


def _load(path, offsets, wanted, start):
    with open(path, "rb") as source:
        _search.update(data=bytearray(source.read()), offsets=offsets, wanted=wanted, start=start)


def _try(seconds):
    for second in seconds:
        moment = _search["start"] + datetime.timedelta(seconds=second)
        if sha256(restamp(_search["data"], _search["offsets"], moment)) == _search["wanted"]:
            return moment
    return None


def find_stamp(path, wanted, start, end, workers):
    with open(path, "rb") as source:
        offsets = stamp_offsets(source.read(), path)
    span = int((end - start).total_seconds()) + 1
    if span < 1:
        raise CompareError("the search window ends before it starts")
    chunks = [range(first, min(first + 60, span)) for first in range(0, span, 60)]
    with multiprocessing.Pool(workers, initializer=_load, initargs=(path, offsets, wanted, start)) as pool:
        for moment in pool.imap_unordered(_try, chunks):
            if moment is not None:
                pool.terminate()
                return moment
    return None


# FOLDER AGAINST MANIFEST
def compare(folder, entries, gds_stamp):
    if not os.path.isdir(folder):
        raise CompareError(f"no folder {folder}")
    present = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
    missing = sorted(set(entries) - set(present))
    if missing:
        raise CompareError(f"{folder} lacks {' '.join(missing)}, which the manifest lists")
    if any(name.endswith(".gds") for name in entries) and not gds_stamp:
        raise CompareError("give the time stamp of the manifest's GDS (--gds-stamp)")

    differ = 0
    for name in present:
        path = os.path.join(folder, name)
        if name not in entries:
            print(f"manifest_compare: {name} is not in the manifest")
            differ += 1
            continue
        size, wanted = entries[name]
        with open(path, "rb") as source:
            data = source.read()
        if len(data) != size:
            print(f"manifest_compare: {name} has {len(data)} bytes, the manifest {size}")
            differ += 1
            continue
        note = ""
        if name.endswith(".gds"):
            offsets = stamp_offsets(data, path)
            built = stamps_of(data, offsets)
            data = restamp(bytearray(data), offsets, parse_moment(gds_stamp))
            note = f" but for its {len(offsets)} time stamps ({len(built)} distinct)"
        if sha256(data) != wanted:
            print(f"manifest_compare: {name} differs from the manifest{note}")
            differ += 1
        else:
            print(f"manifest_compare: {name} equal{note}")
    return differ, len(present)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--gds-stamp", help="time stamp of the manifest's GDS, YYYY-MM-DD HH:MM:SS")
    parser.add_argument("--find-stamp", nargs=2, metavar=("FROM", "TO"),
                        help="search this window for the time stamp that gives the manifest's GDS hash")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    try:
        entries = read_manifest(args.manifest)
        if args.find_stamp:
            gds = [name for name in entries if name.endswith(".gds")]
            if len(gds) != 1:
                raise CompareError("the manifest lists no single GDS")
            path = os.path.join(args.folder, gds[0])
            if not os.path.isfile(path):
                raise CompareError(f"no {path}")
            moment = find_stamp(path, entries[gds[0]][1], parse_moment(args.find_stamp[0]),
                                parse_moment(args.find_stamp[1]), max(1, args.workers))
            if moment is None:
                print(f"manifest_compare: no time stamp in the window gives the manifest's hash of {gds[0]}")
                return 1
            print(f"manifest_compare: {gds[0]} equals the manifest's with the time stamp {moment:%Y-%m-%d %H:%M:%S}")
            return 0
        differ, count = compare(args.folder, entries, args.gds_stamp)
    except (CompareError, OSError) as error:
        print(f"manifest_compare: ERROR {error}")
        return 2
    if differ:
        print(f"manifest_compare: FAIL, {differ} of {count} files differ")
        return 1
    print(f"manifest_compare: PASS, {len(entries)} files equal to {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
