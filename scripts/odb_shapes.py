"""Shapes of a routed net's wire, for the scripts that read databases."""

import odb

RECT_OPCODE = 14


def path_shapes(wire):
    """Yield (layer, shape) for each segment and via on the wire's paths.

    layer is the routing layer of the path at that shape; the router's
    patches are not on the paths.
    """
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.layer, item.shape


def wire_patches(wire):
    """List (layer, box) for each of the router's patches.

    The path iterator skips them. The decoder gives each patch's layer and
    anchor point but cannot return its offsets to Python, so they are read
    from the patch's raw entries.
    """
    entries = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
    if not entries:
        return []
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = (0, 0)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = entries[len(patches)]
            low_x, low_y, high_x, high_y = (wire.getData(index + offset) for offset in range(4))
            box = (point[0] + low_x, point[1] + low_y, point[0] + high_x, point[1] + high_y)
            patches.append((decoder.getLayer(), box))
    return patches
