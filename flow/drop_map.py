import argparse
import re
import struct
import zlib

import numpy

# The supply is read from the VDD run's log for both rails. VSS's drop is its
# rise above ground.

parser = argparse.ArgumentParser()
parser.add_argument("--voltages", required=True)
parser.add_argument("--supply-log", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--pixel-um", type=float, default=1.0)
args = parser.parse_args()

with open(args.supply_log) as log:
    text = log.read()
match = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
if not match or float(match.group(1)) <= 0:
    raise SystemExit(f"drop map: no supply voltage in {args.supply_log}")
supply = float(match.group(1))
ground = args.net.upper().startswith("VSS")

table = numpy.genfromtxt(args.voltages, delimiter=",", skip_header=1, usecols=(3, 4, 5))
if table.ndim != 2 or len(table) == 0:
    raise SystemExit(f"drop map: no voltages in {args.voltages}")
x, y, volts = table[:, 0], table[:, 1], table[:, 2]
drop = volts if ground else supply - volts

columns = int(numpy.ceil(x.max() / args.pixel_um)) + 1
rows = int(numpy.ceil(y.max() / args.pixel_um)) + 1
worst = numpy.full((rows, columns), numpy.nan)
column = (x / args.pixel_um).astype(int)
row = rows - 1 - (y / args.pixel_um).astype(int)
order = numpy.argsort(drop)
worst[row[order], column[order]] = drop[order]

peak = float(numpy.nanmax(worst))
share = numpy.clip(numpy.nan_to_num(worst / peak if peak > 0 else worst * 0, nan=-1), -1, 1)
image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
filled = share >= 0
image[filled, 0] = (255 * share[filled]).astype(numpy.uint8)
image[filled, 1] = (255 * (1 - abs(2 * share[filled] - 1))).astype(numpy.uint8)
image[filled, 2] = (255 * (1 - share[filled])).astype(numpy.uint8)

# scale bar on the right, bottom (no drop) to top (worst)
bar = numpy.full((rows, 12, 3), 255, dtype=numpy.uint8)
ramp = numpy.linspace(1, 0, rows)
bar[:, 4:, 0] = (255 * ramp)[:, None]
bar[:, 4:, 1] = (255 * (1 - abs(2 * ramp - 1)))[:, None]
bar[:, 4:, 2] = (255 * (1 - ramp))[:, None]
image = numpy.concatenate([image, bar], axis=1)

# small levels drawn larger, each square as a block of pixels
scale = max(1, 400 // max(rows, columns))
image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


height, width = image.shape[:2]
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))
with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

at = int(numpy.argmax(drop))
with open(args.summary, "w") as summary:
    summary.write(f"{args.net} supply {supply:.3f} V, {len(drop)} nodes\n")
    summary.write(f"{args.net} worst drop {1e3 * drop[at]:.2f} mV ({100 * drop[at] / supply:.2f}%) at "
                  f"{x[at]:.2f} {y[at]:.2f} um, mean {1e3 * drop.mean():.2f} mV\n")
    summary.write(f"{args.net} picture {args.png}: each {args.pixel_um} um square drawn as {scale} by {scale} "
                  f"pixels, blue 0 mV to red {1e3 * peak:.2f} mV, white where no node lies, scale bar at the right\n")
print(open(args.summary).read(), end="")
