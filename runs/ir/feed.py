"""Feed points of a checkerboard bump array on interleaved M9 pairs, for estimate.tcl.
Usage: feed.py PREFIX DIE_W DIE_H OFFSET_X OFFSET_Y M9_PITCH M9_WIDTH M9_OFFSET [columns]"""
import sys
prefix, W, H, ox, oy, pitch, width, off = sys.argv[1], *map(float, sys.argv[2:9])
columns = len(sys.argv) > 9 and sys.argv[9] == "columns"
pad, bump = 20.0, 50.0
points = {"VDD": [], "VSS": []}
i = 0
x = ox
while x < W:
    j = 0
    y = oy
    while y < H:
        net = ("VSS" if i % 2 else "VDD") if columns else ("VDD" if (i + j) % 2 == 0 else "VSS")
        k0 = int((x - pad / 2 - off) // pitch) - 1
        for k in range(k0, k0 + int(pad / pitch) + 3):
            centre = off + k * pitch + width / 2 + (0 if net == "VDD" else pitch / 2)
            if abs(centre - x) > pad / 2 or centre < 0 or centre > W:
                continue
            for step in range(int(pad // 4) + 1):
                py = y - pad / 2 + 2 + 4 * step
                if py <= y + pad / 2:
                    points[net].append((round(centre, 3), round(py, 3)))
        y += bump
        j += 1
    x += bump
    i += 1
for net, volts in (("VDD", 0.7), ("VSS", 0)):
    with open(f"{prefix}_{net}.csv", "w") as f:
        for px, py in points[net]:
            f.write(f"{px},{py},2.0,{volts}\n")
    print(net, len(points[net]))
