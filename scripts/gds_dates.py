#!/usr/bin/env python3
import pathlib
import struct
import sys

# record types that carry modification and access dates
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24
END_LIBRARY = 0x04


def clear_dates(data):
    # The GDS merge writes the build time into the library and every structure, so two builds of one layout
    # differ. Both dates are set to zero, as KLayout writes them with its timestamps option off.
    offset = 0
    cleared = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {offset} runs past the file or is too short")
        if kind in DATED:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{DATED[kind]} of {length} bytes at byte {offset}, expected {4 + DATE_BYTES}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
            cleared += 1
        offset += length
        if kind == END_LIBRARY:
            break
    else:
        raise ValueError("no ENDLIB record")
    if any(data[offset:]):
        raise ValueError(f"data after ENDLIB at byte {offset}")
    return cleared


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py LAYOUT.gds")
    path = pathlib.Path(sys.argv[1])
    data = bytearray(path.read_bytes())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        sys.exit(f"gds_dates: {path}: {error}")
    if not cleared:
        sys.exit(f"gds_dates: {path}: no library or structure header")
    path.write_bytes(data)
    print(f"gds_dates: {path}: dates cleared in {cleared} headers")


if __name__ == "__main__":
    main()
