#!/usr/bin/env python3
"""SHA-256 digests of layout files; a GDS is read with its library and structure dates set to zero."""

import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: cut off inside a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: cut off inside a record")
            if kind in DATED_RECORDS:
                body = bytes(len(body))
            digest.update(header + body)
            if kind == 0x0400:  # ENDLIB
                break
        else:
            raise ValueError(f"{path}: no ENDLIB")
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", help="a digest file to compare the files it names with")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    try:
        if args.check:
            entries = [line.split() for line in open(args.check) if line.strip() and not line.startswith("#")]
            if not entries:
                print(f"layout digests: FAIL, {args.check} names no file")
                return 1
            failed = 0
            for want, path in entries:
                have = digest(path)
                if have == want:
                    print(f"layout digests: {path} matches")
                else:
                    print(f"layout digests: {path} differs ({have}, committed {want})")
                    failed += 1
            print(f"layout digests: {'FAIL' if failed else 'PASS'}, {len(entries) - failed} of {len(entries)} match")
            return 1 if failed else 0
        for path in args.files:
            print(f"{digest(path)} {path}")
        return 0
    except (OSError, ValueError) as error:
        print(f"layout digests: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
