import sys

# GDS DATES
# The merge writes the time of the run into the library and every structure, so two builds of the same
# layout differ. Those dates are set to zero, and nothing else is touched.
BGNLIB = 0x01
BGNSTR = 0x05

data = bytearray(open(sys.argv[1], "rb").read())
position = 0
records = 0
while position < len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    if length < 4:
        sys.exit(f"{sys.argv[1]}: bad record length {length} at byte {position}")
    if data[position + 2] in (BGNLIB, BGNSTR):
        data[position + 4:position + length] = bytes(length - 4)
        records += 1
    position += length
if records == 0:
    sys.exit(f"{sys.argv[1]}: no library or structure record")
open(sys.argv[2], "wb").write(data)
print(f"GDS dates: {records} records set to zero in {sys.argv[2]}")
