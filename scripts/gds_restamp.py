# ==============================================================================
# gds_restamp.py : copy of a GDS file with other dates
# ==============================================================================

import argparse
import sys

BGNLIB = 0x01
BGNSTR = 0x05
XY     = 0x10

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--year", type=int, default=2001, help="year written into every date")
parser.add_argument("--move", action="store_true", help="also move the first point of the layout by one unit")
args = parser.parse_args()

with open(args.source, "rb") as source:
    data = bytearray(source.read())

dates = 0
moved = False
position = 0
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = data[position + 2]
    if length < 4:
        break
    if kind in (BGNLIB, BGNSTR):
        for field in range(0, length - 4, 12):
            data[position + 4 + field:position + 6 + field] = args.year.to_bytes(2, "big")
        dates += 1
    elif kind == XY and args.move and not moved:
        x = int.from_bytes(data[position + 4:position + 8], "big", signed=True)
        data[position + 4:position + 8] = (x + 1).to_bytes(4, "big", signed=True)
        moved = True
    position += length

if dates == 0:
    sys.exit(f"gds_restamp: {args.source} holds no dated record")
with open(args.copy, "wb") as copy:
    copy.write(data)
print(f"gds_restamp: {dates} dates set to {args.year}{', first point moved' if moved else ''} in {args.copy}")
