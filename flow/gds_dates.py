import struct
import sys

# The stream writer stamps the library and every cell with the time of
# writing, so two GDS files of one layout differ. The dates are cleared in
# place, as the writer leaves them without time stamps.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

path = sys.argv[1]
with open(path, "rb") as handle:
    data = bytearray(handle.read())

cleared = 0
position = 0
record = None
while position + 4 <= len(data):
    length, record = struct.unpack_from(">HH", data, position)
    if length < 4:
        break
    if record in (BGNLIB, BGNSTR):
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    position += length
    if record == ENDLIB:
        break

if record != ENDLIB:
    print(f"gds_dates: FAIL, {path} ends before its ENDLIB record")
    sys.exit(1)
with open(path, "wb") as handle:
    handle.write(data)
print(f"gds_dates: cleared the dates of {cleared} records in {path}")
