# TopMetal2 spacing of wide lines

import sys

import klayout.db as db

TOPMETAL2 = db.LayerInfo(134, 0)
TOPMETAL1 = db.LayerInfo(126, 0)
METAL1 = db.LayerInfo(8, 0)
WIDTH_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LISTED = 20


def judge(results, ok, text):
    results.append(ok)
    print(f"topmetal2: {text}: {'pass' if ok else 'FAIL'}")


def main(arguments):
    if len(arguments) not in (2, 3):
        sys.exit("topmetal2: give the GDS file and, where it has several top cells, the top cell's name")
    gds_path = arguments[1]

    # Read the layout and find its top cell
    print(f"topmetal2: reading {gds_path}")
    layout = db.Layout()
    layout.read(gds_path)
    if len(arguments) == 3:
        top = layout.cell(arguments[2])
        if top is None:
            sys.exit(f"topmetal2: no cell {arguments[2]} in {gds_path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"topmetal2: {len(tops)} top cells in {gds_path}; name one")
        top = tops[0]
    dbu = layout.dbu
    print(f"topmetal2: top cell {top.name}, database unit {dbu} um")
    results = []

    # Count the metal, so that an empty or foreign layout cannot pass
    def flat(layer):
        return db.Region(top.begin_shapes_rec(layout.layer(layer)))

    metal1 = flat(METAL1)
    topmetal1 = flat(TOPMETAL1)
    topmetal2 = flat(TOPMETAL2)
    print(f"topmetal2: {metal1.count()} Metal1, {topmetal1.count()} TopMetal1 and {topmetal2.count()} TopMetal2 shapes")
    judge(results, metal1.count() > 0, "the layout holds Metal1")

    # Keep the parts of TopMetal2 that are wider than the limit
    # Shrinking by half the width and growing back removes every part of that width or less.
    topmetal2.merge()
    half_width = int(round(WIDTH_UM / 2 / dbu))
    wide = topmetal2.sized(-half_width).sized(half_width)
    print(f"topmetal2: {topmetal2.count()} merged TopMetal2 shapes, {wide.count()} of them wider than {WIDTH_UM} um in part")

    # Measure every TopMetal2 edge that faces a wide part closer than the space over a longer run
    # Shielding stays off, because each wide part lies on its own line and would otherwise hide that line's neighbours.
    close = topmetal2.separation_check(
        wide,
        int(round(SPACE_UM / dbu)),
        metrics=db.Metrics.Projection,
        min_projection=int(round(RUN_UM / dbu)) + 1,
        shielded=False,
    )
    markers = close.polygons().merged()
    print(f"topmetal2: {markers.count()} places closer than {SPACE_UM} um over more than {RUN_UM} um ({close.count()} edge pairs)")
    for index, marker in enumerate(markers.each()):
        if index == LISTED:
            print(f"topmetal2: {markers.count() - LISTED} more not listed")
            break
        box = marker.bbox()
        print(f"topmetal2:   at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    judge(results, markers.count() == 0, f"TM2.bR, {SPACE_UM} um beside TopMetal2 wider than {WIDTH_UM} um")

    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
