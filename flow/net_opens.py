# Find signal nets whose routed wires do not join all of their pins (opens), from the shapes in a database.
#
#   openroad -python -no_splash flow/net_opens.py DB REPORT
#
# Each signal net's wire segments, the metal and cut boxes of its vias, and the pin shapes of its instance and port
# terminals are joined wherever two boxes on one layer overlap or touch; a via joins its own layers. A net with two
# or more terminals that leaves them in more than one piece is open, and so is one with no wire at all. The report
# gives "open_nets N", "checked_nets N", then one line per open net: its name, the number of pieces, and the
# terminals of each piece after the first. The script ends with status 0 when it has checked every net; the caller
# judges the count. It fails on a net whose wire it cannot read.
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("net_opens: usage: net_opens.py DB REPORT")
db_path, report_path = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
if block is None:
    sys.exit(f"net_opens: no block in {db_path}")


class Pieces:
    """Union-find over the boxes of one net."""

    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def iterm_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        if layer is not None:
            boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return boxes


def bterm_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def wire_items(wire):
    """Each wire segment as one item of one box, each via as one item of its layer boxes."""
    items = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                if via is None:
                    raise RuntimeError("a via shape without its via")
                # The via's boxes lie around its origin; the shape is their bounding box at the via's place
                frame = via.getBBox()
                dx, dy = box.xMin() - frame.xMin(), box.yMin() - frame.yMin()
                boxes = []
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer is None:
                        raise RuntimeError("a via box without a layer")
                    boxes.append((layer.getName(), via_box.xMin() + dx, via_box.yMin() + dy,
                                  via_box.xMax() + dx, via_box.yMax() + dy))
                if not boxes:
                    raise RuntimeError("a via without boxes")
                items.append(boxes)
            else:
                if shape.layer is None:
                    raise RuntimeError("a segment without a layer")
                items.append([(shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    return items


def count_pieces(items):
    """Join items whose boxes on one layer overlap or touch; return the piece of each item."""
    pieces = Pieces(len(items))
    by_layer = {}
    for index, boxes in enumerate(items):
        for layer, x0, y0, x1, y1 in boxes:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1, index))
    for boxes in by_layer.values():
        boxes.sort()
        active = []
        for x0, y0, x1, y1, index in boxes:
            active = [entry for entry in active if entry[2] >= x0]
            for _, ay0, _, ay1, other in active:
                if ay0 <= y1 and y0 <= ay1:
                    pieces.join(index, other)
            active.append((x0, y0, x1, y1, index))
    return [pieces.find(index) for index in range(len(items))]


opens = []
checked = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    terminals = []
    for iterm in net.getITerms():
        terminals.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", iterm_boxes(iterm)))
    for bterm in net.getBTerms():
        terminals.append((bterm.getName(), bterm_boxes(bterm)))
    if len(terminals) < 2:
        continue
    checked += 1
    wire = net.getWire()
    if wire is None:
        opens.append((net.getName(), len(terminals), [[name] for name, _ in terminals[1:]]))
        continue
    try:
        items = wire_items(wire)
    except RuntimeError as error:
        sys.exit(f"net_opens: {net.getName()}: {error}")
    first_terminal = len(items)
    for name, boxes in terminals:
        if not boxes:
            sys.exit(f"net_opens: {net.getName()}: terminal {name} has no pin shape")
        items.append(boxes)
    piece_of = count_pieces(items)
    terminal_pieces = {}
    for offset, (name, _) in enumerate(terminals):
        terminal_pieces.setdefault(piece_of[first_terminal + offset], []).append(name)
    if len(terminal_pieces) > 1:
        groups = list(terminal_pieces.values())
        groups.sort(key=len, reverse=True)
        opens.append((net.getName(), len(groups), groups[1:]))

with open(report_path, "w") as report:
    report.write(f"open_nets {len(opens)}\n")
    report.write(f"checked_nets {checked}\n")
    for name, count, groups in opens:
        report.write(f"open {name} pieces {count} apart {' | '.join(' '.join(group) for group in groups)}\n")
print(f"net_opens: {checked} nets checked, {len(opens)} open, in {db_path}")
