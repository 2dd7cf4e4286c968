# Sites for spare cell clusters, so that every logic cell has one within the
# radius. The bounding box of the logic is cut into the fewest equal
# rectangles whose half-diagonal is within the radius. Each rectangle that
# holds logic gets a site at its centre, or at the logic cell nearest the
# centre where none is near it, and cells that these moves leave out get
# sites of their own, greedily.
#
# usage: spare_sites.py RADIUS_UM < cells.txt > sites.txt  (x y in um a line)
import math
import sys

# A rectangle's centre serves as its site where logic stands within this
# many microns of it, so that rows are near.
SNAP = 20.0


def main():
    radius = float(sys.argv[1])
    cells = []
    for line in sys.stdin:
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"spare_sites: unparsed line: {line.rstrip()}")
        cells.append((float(fields[0]), float(fields[1])))
    if not cells:
        sys.exit("spare_sites: no logic cells")

    # GRID
    left = min(x for x, _ in cells)
    bottom = min(y for _, y in cells)
    width = max(x for x, _ in cells) - left
    height = max(y for _, y in cells) - bottom
    best = None
    for columns in range(1, int(width / radius) + 3):
        half_x = width / columns / 2
        if half_x >= radius:
            continue
        rows = max(1, int(math.ceil(height / 2 / math.sqrt(radius ** 2 - half_x ** 2))))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    columns, rows = best
    step_x = width / columns
    step_y = height / rows

    # SITES
    groups = {}
    for x, y in cells:
        key = (min(columns - 1, int((x - left) / step_x)) if step_x else 0,
               min(rows - 1, int((y - bottom) / step_y)) if step_y else 0)
        groups.setdefault(key, []).append((x, y))
    sites = []
    for (column, row), members in sorted(groups.items()):
        centre = (left + (column + 0.5) * step_x, bottom + (row + 0.5) * step_y)
        nearest = min(members, key=lambda p: math.hypot(p[0] - centre[0], p[1] - centre[1]))
        sites.append(centre if math.hypot(nearest[0] - centre[0], nearest[1] - centre[1]) <= SNAP else nearest)

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    left_out = [c for c in cells if all(distance(c, s) > radius for s in sites)]
    while left_out:
        site = max(left_out, key=lambda p: sum(1 for c in left_out if distance(c, p) <= radius))
        sites.append(site)
        left_out = [c for c in left_out if distance(c, site) > radius]

    for x, y in sites:
        print(f"{x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
