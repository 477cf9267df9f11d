"""Shapes of a net's regular wiring in OpenDB, patches included.

dbWirePathItr gives segments and vias but hides RECT patches, and the decoder's getRect takes
output arguments that Python cannot pass, so patches are read from the wire's own opcodes.
"""

import odb

WOP_OPCODE_MASK = 0x1F
WOP_RECT = 14


def patches(wire):
    """The wire's RECT patches as (layer, box) in database units: the decoder gives each patch's
    point and layer, and the wire's opcodes give its four offsets, in the same order."""
    offsets = [tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
               if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT]
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if x is None or len(found) >= len(offsets):
                raise ValueError(f"{wire.getNet().getName()}: a patch that cannot be placed")
            dx1, dy1, dx2, dy2 = offsets[len(found)]
            found.append((decoder.getLayer(), odb.Rect(x + dx1, y + dy1, x + dx2, y + dy2)))
    if len(found) != len(offsets):
        raise ValueError(f"{wire.getNet().getName()}: {len(offsets)} patches coded, {len(found)} decoded")
    return found


def path_shapes(wire):
    """The wire's segments and vias in path order, as ("via", via, x, y) or ("segment", layer, box).
    Each step's values are copied out at once: the iterator's shape is one object that each step
    overwrites, so a list of those objects would hold the last shape many times over."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    shapes = []
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                shapes.append(("via", shape.getTechVia() or shape.getVia(), x, y))
            else:
                shapes.append(("segment", shape.getTechLayer(),
                               odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def layer_boxes(wire):
    """Every metal and cut box of the wire as (layer name, odb.Rect): segments, each via's boxes and
    patches."""
    boxes = []
    for shape in path_shapes(wire):
        if shape[0] == "via":
            _, via, x, y = shape
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    boxes.append((box.getTechLayer().getName(),
                                  odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
        else:
            boxes.append((shape[1].getName(), shape[2]))
    for layer, box in patches(wire):
        boxes.append((layer.getName(), box))
    return boxes
