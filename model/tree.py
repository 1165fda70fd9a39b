"""Decision-tree walk of Kiviuq-AMC over the feature vector."""

NODES = 64
FEATURES = 14
CLASS_ERROR = 0xF


def tree_walk(table, features, loaded):
    """Returns format, rate, error and nodes visited, as amc_tree reports them."""
    error = dict(format=CLASS_ERROR, rate=CLASS_ERROR, error=1)
    if not loaded:
        return dict(error, nodes=0)

    address = 0
    visited = 0
    while True:
        if visited == NODES:
            return dict(error, nodes=visited)
        node = int(table[address])
        visited += 1
        if (node >> 63) & 1:
            return dict(format=node & 0xF, rate=(node >> 4) & 0xF, error=0, nodes=visited)
        feature = (node >> 58) & 0x1F
        if feature >= FEATURES:
            return dict(error, nodes=visited)
        threshold = node & 0xFFFFFFFF
        if (int(features[feature]) & 0xFFFFFFFF) < threshold:
            address = (node >> 40) & 0x3F
        else:
            address = (node >> 32) & 0x3F
