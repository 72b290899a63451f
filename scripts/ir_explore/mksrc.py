import sys
# lattice points, pad half size, m9 strap files -> sources file
out, stem, pad = sys.argv[1], sys.argv[2], float(sys.argv[3])
lattice = {'VDD': [(x, y) for x in (25, 75, 125) for y in (25, 75, 125, 175, 225)],
           'VSS': [(x, y) for x in (50, 100, 150) for y in (50, 100, 150, 200)]}
with open(out, 'w') as f:
    for net, points in lattice.items():
        straps = sorted({(int(l.split()[0]), int(l.split()[2])) for l in open(f'{stem}.{net}.m9')})
        for x, y in points:
            inside = [(a, b) for a, b in straps if a / 1000 < x + pad and b / 1000 > x - pad]
            if not inside:
                a, b = min(straps, key=lambda s: abs((s[0] + s[1]) / 2000 - x))
                inside = [(a, b)]
            for a, b in inside:
                w = (b - a) / 1000
                ys = [y] if pad == 0 else [y - pad + w / 2 + k * (2 * pad - w) / 3 for k in range(4)]
                for yy in ys:
                    f.write(f"{net} M9 {a/1000:.3f} {yy - w/2:.3f} {b/1000:.3f} {yy + w/2:.3f}\n")
