# Router markers by layer, band and tile
#
# Reads the detailed router's report (detailed_route -output_drc) and the
# database it routed, and counts the markers by type and layer, by band of
# the floorplan (south band, macro band, north band, with the macro band
# taken from the macros' extent) and by 20 um tile.
#
#   openroad -python -exit scripts/route_markers.py REPORT ODB

import collections
import re
import sys

TILE_UM = 20.0
LABELS = {
    "Lef58SpacingEndOfLine": "EOL",
    "Lef58CutSpacingTable": "CutSpcTbl",
    "Lef58EolKeepOut": "eolKeepOut",
}
SUPPLIES = ("VDD", "VSS")


def macro_band(path):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None:
        raise SystemExit(f"route_markers: cannot read {path}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not boxes:
        raise SystemExit(f"route_markers: {path} holds no macro")
    # The bank macros set the band; the row store sits in the north band
    heights = collections.Counter(box.yMax() - box.yMin() for box in boxes)
    bank_height = heights.most_common(1)[0][0]
    banks = [box for box in boxes if box.yMax() - box.yMin() == bank_height]
    return min(box.yMin() for box in banks) / dbu, max(box.yMax() for box in banks) / dbu


def read_markers(path):
    markers = []
    kind = None
    sources = ""
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                kind = LABELS.get(kind, kind)
                sources = ""
            elif line.startswith("srcs:"):
                sources = line
            elif line.startswith("bbox"):
                match = pattern.match(line)
                if not match or kind is None:
                    raise SystemExit(f"route_markers: {path}:{number}: not a marker line: {line}")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                supply = any(f"net:{name}" in sources.split() for name in SUPPLIES)
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2, supply))
                kind = None
            elif line.startswith(("congestion information", "comment")) or not line:
                continue
            else:
                raise SystemExit(f"route_markers: {path}:{number}: not a marker line: {line}")
    return markers


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -exit scripts/route_markers.py REPORT ODB")
    report, odb = sys.argv[1:]
    markers = read_markers(report)
    band_low, band_high = macro_band(odb)
    print(f"route_markers: {len(markers)} markers in {report}")
    print(f"route_markers: macro band y {band_low:.2f} to {band_high:.2f} um")

    # Type by layer
    layers = sorted({layer for _, layer, _, _, _ in markers}, key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0), name))
    table = collections.Counter((kind, layer) for kind, layer, _, _, _ in markers)
    print(f"{'type':<16}" + "".join(f"{layer:>8}" for layer in layers))
    for kind in sorted({kind for kind, _ in table}):
        print(f"{kind:<16}" + "".join(f"{table[kind, layer]:>8}" for layer in layers))

    # Band by layer
    def band(y):
        if y < band_low:
            return "south"
        if y > band_high:
            return "north"
        return "macro"

    bands = collections.Counter((band(y), layer) for _, layer, _, y, _ in markers)
    print(f"{'band':<16}" + "".join(f"{layer:>8}" for layer in layers) + f"{'all':>8}")
    for name in ("south", "macro", "north"):
        row = [bands[name, layer] for layer in layers]
        print(f"{name:<16}" + "".join(f"{count:>8}" for count in row) + f"{sum(row):>8}")
    print(f"route_markers: {sum(1 for marker in markers if marker[4])} markers name a supply net")

    # Densest tiles
    tiles = collections.Counter((int(x // TILE_UM), int(y // TILE_UM)) for _, _, x, y, _ in markers)
    print(f"route_markers: densest {TILE_UM:.0f} um tiles")
    for (column, row), count in tiles.most_common(10):
        print(f"  x {column * TILE_UM:5.0f} to {(column + 1) * TILE_UM:5.0f}, y {row * TILE_UM:5.0f} to {(row + 1) * TILE_UM:5.0f} um: {count}")


main()
