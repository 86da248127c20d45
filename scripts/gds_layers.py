"""GDS layers of the kit and layer digests that do not depend on the cell order of a GDS."""

import hashlib
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

METAL_STACK = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")


class GdsError(Exception):
    pass


def kit_layers(path):
    """Layer table of a KLayout layer properties file, in its own order.

    Returns a list of (layer, datatype, stem, purpose), such as (8, 0, "Metal1", "drawing").
    """
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise GdsError(f"layer table not readable: {error}")
    table = []
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        found = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if name and found:
            stem, _, purpose = name.partition(".")
            table.append((int(found.group(1)), int(found.group(2)), stem, purpose))
    if not table:
        raise GdsError(f"{path}: no layers named")
    return table


def layer_groups(table):
    """Base layers, metal stack layers and names, by GDS layer number.

    The kit lists its layers in process order. Every layer number that appears
    before the first Metal1 entry is a front-end layer (wells, diffusion, poly,
    implants and Cont), which a metal-only change must leave alone, in every
    datatype. Metal1 to TopMetal2 and their vias form the metal stack.
    """
    base = {}
    metal = {}
    names = {}
    front_end = True
    for layer, datatype, stem, purpose in table:
        names[(layer, datatype)] = f"{stem}.{purpose}" if purpose else stem
        if stem == "Metal1":
            front_end = False
        if front_end:
            base.setdefault(layer, stem)
        if METAL_STACK.match(stem):
            metal.setdefault(layer, stem)
    if not base or "Cont" not in base.values():
        raise GdsError("the layer table has no front-end layers up to Cont before Metal1")
    return base, metal, names


def layer_label(layer, datatype, names):
    name = names.get((layer, datatype))
    return f"{layer}/{datatype} {name}" if name else f"{layer}/{datatype}"


def read_gds(path, top_name=None):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"GDS not readable: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise GdsError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise GdsError(f"{len(tops)} top cells in {path}, name one")
        top = tops[0]
    return layout, top


def shape_text(shape):
    if shape.is_text():
        return f"t {shape.text}"
    polygon = shape.polygon
    if polygon is None:
        return f"? {shape}"
    if polygon.is_box():
        return f"b {polygon.bbox()}"
    return f"p {polygon}"


def placements(instance):
    """Every placement of an instance, arrays expanded, as text."""
    array = instance.cell_inst
    if array.is_regular_array():
        return [str(trans) for trans in array.each_cplx_trans()]
    return [str(instance.cplx_trans)]


class LayerDigest:
    """Content hash of every cell on each layer, its children included.

    A cell's hash on a layer covers its own shapes and, for each placement of a
    child with shapes on that layer, the child's hash and the placement. Equal
    hashes mean equal flattened shapes, whatever the cell names and order. The
    top cell's entries are kept, so that a difference can be traced to the
    instances and shapes that cause it.
    """

    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top
        self.indexes = {}
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                self.indexes[(layer, datatype)] = index
        self.cells = {}     # cell index -> {layer: (hash, flat shape count)}
        self.entries = {}   # layer -> list of (key, child cell or None, placement or shape) of the top cell
        self._run()

    def _digest(self, lines):
        lines.sort()
        return hashlib.sha256("\n".join(lines).encode()).hexdigest()

    def _run(self):
        layout = self.layout
        top_index = self.top.cell_index()
        for cell_index in layout.each_cell_bottom_up():
            if cell_index == top_index:
                continue
            cell = layout.cell(cell_index)
            children = []
            for instance in cell.each_inst():
                child = self.cells.get(instance.cell_index)
                if child:
                    children.append((child, placements(instance)))
            result = {}
            for key, index in self.indexes.items():
                lines = [shape_text(shape) for shape in cell.shapes(index).each()]
                count = len(lines)
                for child, where in children:
                    if key in child:
                        digest, child_count = child[key]
                        lines += [f"c {digest} {trans}" for trans in where]
                        count += child_count * len(where)
                if count:
                    result[key] = (self._digest(lines), count)
            self.cells[cell_index] = result

        # Top cell: entries kept per layer
        self.counts = {}
        for key, index in self.indexes.items():
            self.entries[key] = [(text, None, text) for text in map(shape_text, self.top.shapes(index).each())]
            self.counts[key] = len(self.entries[key])
        for instance in self.top.each_inst():
            child = self.cells.get(instance.cell_index)
            if not child:
                continue
            cell_index = instance.cell_index
            where = placements(instance)
            for key, (digest, count) in child.items():
                entries = self.entries[key]
                for trans in where:
                    entries.append((f"c {digest} {trans}", cell_index, trans))
                self.counts[key] += count * len(where)

    def layer_hash(self, key):
        if key not in self.entries or not self.counts.get(key):
            return None
        return self._digest([entry[0] for entry in self.entries[key]])

    def present(self):
        return sorted(key for key, count in self.counts.items() if count)


def all_layers(layout):
    return sorted({(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()})


def entry_box(layout, key, entry):
    """Box of a top cell entry on one layer, or None for a text."""
    _, cell_index, where = entry
    if cell_index is not None:
        index = layout.find_layer(*key)
        return layout.cell(cell_index).bbox_per_layer(index).transformed(kdb.ICplxTrans.from_s(where))
    kind, _, text = where.partition(" ")
    if kind == "b":
        return kdb.Box.from_s(text)
    if kind == "p":
        return kdb.Polygon.from_s(text).bbox()
    return None
