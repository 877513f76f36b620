#!/usr/bin/env python3
"""Copy a GDSII stream with the dates of its library and structure records set to one fixed date."""

import argparse
import datetime
import os
import struct
import sys
import tempfile
from pathlib import Path

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
TWO_BYTE_INTEGER = 0x02
# modification and access time, six two-byte integers each, after the four header bytes
DATED_LENGTH = 4 + 24
DEFAULT_DATE = "2000-01-01 00:00:00"


class StreamError(Exception):
    pass


def parse_date(text):
    try:
        moment = datetime.datetime.fromisoformat(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"cannot read the date {text!r}, give it as YYYY-MM-DD HH:MM:SS")
    return moment.replace(microsecond=0, tzinfo=None)


def date_fields(moment):
    fields = (moment.year, moment.month, moment.day, moment.hour, moment.minute, moment.second)
    return struct.pack(">12H", *fields, *fields)


def fix_dates(data, fields):
    """Set the dates in place and return how many library and structure records were set."""
    size = len(data)
    if size < 4:
        raise StreamError(f"{size} bytes is too short for a stream")
    length, kind, data_type = struct.unpack_from(">HBB", data, 0)
    if kind != HEADER:
        raise StreamError(f"the first record is of type 0x{kind:02x}, not HEADER")

    libraries = structures = 0
    position = 0
    while True:
        if position + 4 > size:
            raise StreamError(f"the stream ends at byte {size} without ENDLIB")
        length, kind, data_type = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2:
            raise StreamError(f"bad record length {length} at byte {position} (record type 0x{kind:02x})")
        if position + length > size:
            raise StreamError(f"record of type 0x{kind:02x} at byte {position} is truncated: "
                              f"{length} bytes given, {size - position} left")
        if kind in (BGNLIB, BGNSTR):
            if length != DATED_LENGTH or data_type != TWO_BYTE_INTEGER:
                name = "BGNLIB" if kind == BGNLIB else "BGNSTR"
                raise StreamError(f"{name} at byte {position} has length {length} and data type {data_type}, "
                                  f"where {DATED_LENGTH} and {TWO_BYTE_INTEGER} are expected")
            data[position + 4:position + DATED_LENGTH] = fields
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        position += length
        if kind == ENDLIB:
            break

    # writers may pad the stream with zeros to a whole block after ENDLIB
    tail = data[position:]
    if tail.strip(b"\0"):
        raise StreamError(f"{len(tail)} bytes after ENDLIB at byte {position} are not zero padding")
    if libraries != 1:
        raise StreamError(f"{libraries} BGNLIB records, where one is expected")
    return libraries, structures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--date", type=parse_date, default=parse_date(DEFAULT_DATE),
                        help=f"date written into every BGNLIB and BGNSTR record, default {DEFAULT_DATE}")
    args = parser.parse_args()

    try:
        if args.target.exists() and args.source.exists() and os.path.samefile(args.source, args.target):
            raise StreamError("the output must be another file than the input")
        data = bytearray(args.source.read_bytes())
        libraries, structures = fix_dates(data, date_fields(args.date))

        # a failed run must not leave a half-written stream under the target's name
        args.target.parent.mkdir(parents=True, exist_ok=True)
        handle, temporary = tempfile.mkstemp(dir=args.target.parent, prefix=f".{args.target.name}.")
        try:
            with os.fdopen(handle, "wb") as stream:
                stream.write(data)
            os.chmod(temporary, 0o644)
            os.replace(temporary, args.target)
        except BaseException:
            os.unlink(temporary)
            raise
    except (StreamError, OSError) as error:
        print(f"gds-fixed-date: FAIL {args.source}: {error}", file=sys.stderr)
        return 1

    print(f"gds-fixed-date: {libraries} library and {structures} structure records of {args.source} "
          f"dated {args.date:%Y-%m-%d %H:%M:%S} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
