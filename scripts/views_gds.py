"""Reads the hand-off GDS of gavarnie_ec in KLayout and holds it to the LEF.

Run with: klayout -b -r scripts/views_gds.py -rd gds=FILE -rd lef=FILE -rd layer_map=FILE
"""

import re

import klayout.db as db


def result(passed, text):
    print(("PASS: " if passed else "FAIL: ") + text)


def read_lef(path):
    """Size and pins of the LEF macro: {name: [(layer, x0, y0, x1, y1)]}."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins[pin].append((layer,) + tuple(float(value) for value in words[1:5]))
    return size, pins


def read_layer_map(path):
    """GDS layer and datatype of the pin shapes and of the pin labels of each metal."""
    shapes = {}
    labels = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                continue
            if words[1] == "PIN,LEFPIN":
                shapes[words[0]] = (int(words[2]), int(words[3]))
            elif words[0] == "NAME" and words[1].endswith("/PIN"):
                labels[words[1][:-4]] = (int(words[2]), int(words[3]))
    return shapes, labels


def main():
    size, pins = read_lef(lef)
    shape_layers, label_layers = read_layer_map(layer_map)

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    result(len(tops) == 1 and tops[0].name == "gavarnie_ec",
           "GDS has the one top cell gavarnie_ec (%s)" % ", ".join(cell.name for cell in tops))
    if not tops:
        return
    top = tops[0]
    box = top.dbbox()
    result(size is not None and abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
           and abs(box.right - size[0]) < 1e-3 and abs(box.top - size[1]) < 1e-3,
           "top cell box (%.3f, %.3f)-(%.3f, %.3f) um, LEF size %s" % (box.left, box.bottom, box.right, box.top, size))

    # A placed cell without shapes points to a missing merge of the cell or macro GDS.
    placed = [layout.cell(index) for index in top.each_child_cell()]
    empty = sorted(cell.name for cell in placed if cell.is_empty())
    result(not empty, "every cell placed in the top cell has shapes (%d cells)%s"
           % (len(placed), ", empty: " + " ".join(empty[:10]) if empty else ""))

    # Pins
    regions = {}
    texts = {}
    for metal in sorted({shape[0] for shapes in pins.values() for shape in shapes}):
        if metal not in shape_layers or metal not in label_layers:
            result(False, "the layer map has no pin or label layer for %s" % metal)
            continue
        index = layout.find_layer(*shape_layers[metal])
        regions[metal] = db.Region(top.shapes(index)) if index is not None else db.Region()
        index = layout.find_layer(*label_layers[metal])
        found = texts.setdefault(metal, {})
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                found.setdefault(text.string, []).append((text.x, text.y))
    unit = layout.dbu
    no_shape = []
    no_label = []
    for name, shapes in sorted(pins.items()):
        for metal, x0, y0, x1, y1 in shapes:
            rect = db.Region(db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit)))
            if metal not in regions or not (rect - regions[metal]).is_empty():
                no_shape.append("%s on %s at (%.3f, %.3f)" % (name, metal, x0, y0))
        inside = [(metal, x, y) for metal in {shape[0] for shape in shapes}
                  for x, y in texts.get(metal, {}).get(name, [])
                  if any(s[0] == metal and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in shapes)]
        if not inside:
            no_label.append(name)
    for text in no_shape[:10]:
        print("MISS: no pin shape for " + text)
    result(not no_shape, "a pin shape on the pin datatype under every LEF pin rectangle (%d missing)" % len(no_shape))
    result(not no_label, "a label on the pin's layer inside its shape for every LEF pin (%d of %d)%s"
           % (len(pins) - len(no_label), len(pins), ", missing " + " ".join(no_label[:10]) if no_label else ""))
    labels = {name for found in texts.values() for name in found}
    extra = sorted(labels - set(pins))
    result(not extra, "no pin label outside the LEF%s" % (": " + " ".join(extra[:10]) if extra else ""))
    print("labels on " + ", ".join("%s %d/%d" % ((metal,) + label_layers[metal]) for metal in sorted(texts)))
    print("GDS CHECK DONE")


main()
