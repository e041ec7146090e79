"""Reads the hand-off LEF of gavarnie_ec in OpenROAD and holds it to the routed database.

Run with: openroad -no_init -exit -threads 1 -python scripts/views_lef.py --lef FILE --odb FILE [--tech-lef FILE]
"""

import argparse

import odb

TECH_LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# The chip's monitor may use these layers in the keep-out.
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
SUPPLY_LAYER = "TopMetal1"


def result(passed, text):
    print(("PASS: " if passed else "FAIL: ") + text)


def microns(value, units):
    return round(value / units, 3)


def shapes(boxes, units):
    return sorted((box.getTechLayer().getName(), microns(box.xMin(), units), microns(box.yMin(), units),
                   microns(box.xMax(), units), microns(box.yMax(), units)) for box in boxes)


def covered(boxes, x0, y0, x1, y1):
    """Share of the rectangle that the boxes cover."""
    clipped = [(max(b[0], x0), max(b[1], y0), min(b[2], x1), min(b[3], y1)) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x0, x1} | {b[0] for b in clipped} | {b[2] for b in clipped})
    ys = sorted({y0, y1} | {b[1] for b in clipped} | {b[3] for b in clipped})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in clipped):
                area += (right - left) * (top - bottom)
    return area / ((x1 - x0) * (y1 - y0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True, help="the routed database, 6_final.odb")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_lef(database, args.tech_lef)
    library = odb.read_lef(database, args.lef)
    masters = list(library.getMasters()) if library else []
    result(len(masters) == 1 and masters[0].getName() == "gavarnie_ec",
           "LEF holds the one macro gavarnie_ec (%s)" % ", ".join(m.getName() for m in masters))
    if not masters:
        return
    master = masters[0]
    lef_units = library.getDbUnitsPerMicron()

    routed = odb.dbDatabase.create()
    odb.read_db(routed, args.odb)
    block = routed.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Size
    width, height = microns(master.getWidth(), lef_units), microns(master.getHeight(), lef_units)
    die_size = (microns(die.dx(), units), microns(die.dy(), units))
    result((width, height) == die_size and (die.xMin(), die.yMin()) == (0, 0),
           "LEF size %.3f x %.3f um, die %.3f x %.3f um" % ((width, height) + die_size))
    result(master.getType() == "BLOCK", "LEF class is %s" % master.getType())

    # Pins
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    missing = sorted(set(bterms) - set(mterms))
    extra = sorted(set(mterms) - set(bterms))
    result(not missing, "every port of the database is a LEF pin (%d of %d)%s"
           % (len(bterms) - len(missing), len(bterms), ", missing " + " ".join(missing) if missing else ""))
    result(not extra, "no LEF pin outside the database%s" % (": " + " ".join(extra) if extra else ""))
    wrong = []
    for name in sorted(set(bterms) & set(mterms)):
        bterm, mterm = bterms[name], mterms[name]
        if bterm.getIoType() != mterm.getIoType():
            wrong.append("%s is %s in the LEF, %s in the database" % (name, mterm.getIoType(), bterm.getIoType()))
        expected = shapes([box for bpin in bterm.getBPins() for box in bpin.getBoxes()], units)
        found = shapes([box for mpin in mterm.getMPins() for box in mpin.getGeometry()], lef_units)
        if expected != found:
            wrong.append("%s has shapes %s in the LEF, %s in the database" % (name, found[:2], expected[:2]))
    for text in wrong[:20]:
        print("MISS: " + text)
    result(not wrong, "pin direction, layer and shapes agree with the database (%d pins differ)" % len(wrong))

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        mterm = mterms.get(name)
        layers = sorted({box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()}) \
            if mterm else []
        result(mterm is not None and mterm.getSigType() == use and layers == [SUPPLY_LAYER],
               "%s is a %s pin on %s" % (name, use.lower(), ", ".join(layers) or "nothing"))

    # Obstructions
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName() if box.getTechLayer() else "cut"
        obstructions.setdefault(layer, []).append(
            (microns(box.xMin(), lef_units), microns(box.yMin(), lef_units),
             microns(box.xMax(), lef_units), microns(box.yMax(), lef_units)))
    side = height / 4
    keepout = (width - side, 0.0, width, side)
    for layer in BLOCKED_LAYERS:
        boxes = obstructions.get(layer, [])
        whole = covered(boxes, 0.0, 0.0, width, height)
        square = covered(boxes, *keepout)
        outside = (whole * width * height - square * side * side) / (width * height - side * side)
        if layer in KEEPOUT_LAYERS:
            good = outside > 0.9999 and square < 0.0001
        else:
            good = whole > 0.9999
        result(good, "%s obstruction covers %.2f%% of the block outside the keep-out and %.2f%% of the keep-out "
               "square (%.3f, %.3f)-(%.3f, %.3f)" % ((layer, 100 * outside, 100 * square) + keepout))

    # The top level reaches the supply pins through TopVia2, so nothing may
    # cover them.
    supply_boxes = [box for name in ("VDD", "VSS") if name in mterms
                    for mpin in mterms[name].getMPins() for box in mpin.getGeometry()]
    over = [b for b in obstructions.get(SUPPLY_LAYER, [])
            if any(b[0] < microns(s.xMax(), lef_units) and microns(s.xMin(), lef_units) < b[2]
                   and b[1] < microns(s.yMax(), lef_units) and microns(s.yMin(), lef_units) < b[3]
                   for s in supply_boxes)]
    result(not over, "no %s obstruction over the supply pins (%d found)" % (SUPPLY_LAYER, len(over)))
    print("LEF CHECK DONE")


main()
