# =============================================================================
# gds_compare.py : two GDS files compared record by record
# =============================================================================
# Usage: python3 scripts/gds_compare.py A.gds B.gds
# The dates of the BGNLIB and BGNSTR records may differ; any other record
# that differs fails the comparison.

import sys

DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        yield offset, int.from_bytes(data[offset + 2:offset + 4], "big"), data[offset:offset + length]
        offset += length
    yield offset, None, data[offset:]


def main():
    first, second = sys.argv[1], sys.argv[2]
    count = 0
    dates = 0
    others = []
    for (offset, kind, record), (_, other_kind, other) in zip(records(first), records(second)):
        if kind is None or other_kind is None:
            if record != other or kind != other_kind:
                others.append((offset, "end of stream"))
            break
        count += 1
        if record == other:
            continue
        if kind == other_kind and kind in DATE_RECORDS and len(record) == len(other):
            dates += 1
        else:
            others.append((offset, f"record type {kind:04x}"))
    for offset, what in others[:10]:
        print(f"DIFFERS at byte {offset}: {what}")
    print(f"{count} records, {dates} date records differ, {len(others)} other records differ")
    print("GDS COMPARE " + ("PASS" if not others else "FAIL"))
    return 1 if others else 0


if __name__ == "__main__":
    sys.exit(main())
