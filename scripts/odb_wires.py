# ===========================================================================
# odb_wires.py : the shapes of a net's routed wires
# ===========================================================================

import odb


def wire_rects(net):
    """Each wire segment and via box of a net, as (layer, xmin, ymin, xmax,
    ymax, is_via), in database units."""
    rects = []
    if net is None or net.getWire() is None:
        return rects
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.x(), item.point.y()
                for box in via.getBoxes():
                    rects.append((box.getTechLayer(), box.xMin() + x, box.yMin() + y,
                                  box.xMax() + x, box.yMax() + y, True))
            else:
                rects.append((shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), False))
    return rects
