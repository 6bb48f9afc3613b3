"""Shapes of a routed net's wire, for the scripts that read databases."""

import odb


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
