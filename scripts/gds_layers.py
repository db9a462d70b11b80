#!/usr/bin/env python3
"""Layer-by-layer GDS comparison"""

import argparse
import collections
import concurrent.futures
import multiprocessing
import sys
import time

import klayout.db as db

NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label",
    (65, 20): "diff", (65, 44): "tap",
    (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label",
    (67, 44): "mcon", (67, 48): "mcon.pin",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label",
    (68, 44): "via", (68, 48): "via.pin",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label",
    (69, 44): "via2", (69, 48): "via2.pin",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label",
    (70, 44): "via3", (70, 48): "via3.pin",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label",
    (71, 44): "via4", (71, 48): "via4.pin",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (78, 44): "hvtp", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
    (122, 16): "pwell.pin", (122, 5): "pwell.label",
    (235, 4): "diearea",
}

WORKERS = 4


class Failure(Exception):
    pass


def log(message):
    print(f"gds_layers: {message}", flush=True)


def layer_text(layer):
    name = NAMES.get(layer)
    return f"{layer[0]}/{layer[1]} {name}" if name else f"{layer[0]}/{layer[1]}"


def placement_key(names, instance):
    if instance.is_complex():
        trans = instance.cplx_trans
        placement = ("complex", trans.mag, trans.angle, trans.is_mirror(), trans.disp.x, trans.disp.y)
    else:
        placement = str(instance.trans)
    array = None
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return names[instance.cell_index], placement, array


def shape_keys(cell, index):
    if index is None:
        return []
    keys = []
    for shape in cell.shapes(index).each():
        if shape.is_text():
            keys.append(("text", shape.text.string, str(shape.text.trans)))
        elif shape.polygon is not None:
            keys.append(("polygon", str(shape.polygon)))
        else:
            keys.append(("other", str(shape)))
    return sorted(keys)


def label_counts(texts):
    return collections.Counter((text.string, str(text.trans)) for text in texts.each())


class Side:

    def __init__(self, label, path, top_name):
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise Failure(f"cannot read {label} {path}: {str(error).strip()}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Failure(f"no cell {top_name} in {label} {path}")

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.placements = collections.Counter()
        self.copies = collections.Counter()
        self.flat_counts = {}

    def index(self, layer):
        return self.layers.get(layer)

    def cell(self, name):
        return self.layout.cell(name)

    def read_placements(self):
        for instance in self.top.each_inst():
            self.placements[placement_key(self.names, instance)] += 1
        for (name, placement, array), count in self.placements.items():
            self.copies[name] += count * (array[4] * array[5] if array else 1)

    def placement_box(self, key, layer):
        name, placement, array = key
        index = self.index(layer)
        cell = self.cell(name)
        if index is None or cell is None or cell.bbox(index).empty():
            return db.Box()
        if isinstance(placement, tuple):
            trans = db.ICplxTrans(placement[1], placement[2], placement[3], db.Vector(placement[4], placement[5]))
        else:
            trans = db.Trans.from_s(placement)
        box = cell.bbox(index).transformed(trans)
        if array:
            step_a = db.Vector(array[0], array[1]) * (array[4] - 1)
            step_b = db.Vector(array[2], array[3]) * (array[5] - 1)
            box = box + box.moved(step_a) + box.moved(step_b) + box.moved(step_a + step_b)
        return box

    def instance_boxes(self, name, layer):
        index = self.index(layer)
        cell = self.cell(name)
        if index is None or cell is None:
            return []
        boxes = []
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == self.top.cell_index():
                box = parent.child_inst().bbox(index)
                if not box.empty():
                    boxes.append(box)
        return boxes

    def flat_count(self, cell, index):
        key = (cell.cell_index(), index)
        if key not in self.flat_counts:
            total = cell.shapes(index).size()
            for instance in cell.each_inst():
                total += instance.size() * self.flat_count(instance.cell, index)
            self.flat_counts[key] = total
        return self.flat_counts[key]

    def shape_count(self, layer):
        index = self.index(layer)
        if index is None:
            return 0
        total = self.top.shapes(index).size()
        for name, copies in self.copies.items():
            total += copies * self.flat_count(self.cell(name), index)
        return total

    def region(self, cell, layer, area=None):
        index = self.index(layer)
        if cell is None or index is None:
            return db.Region()
        if area is None:
            return db.Region(cell.begin_shapes_rec(index))
        shapes = db.RecursiveShapeIterator(self.layout, cell, index, area, True)
        return db.Region(shapes) & area

    # Labels are points, which a search for overlapping shapes never finds, so the area is searched with
    # overlapping off, which takes every label inside or on the edge of the area.
    def labels(self, cell, layer, area=None):
        index = self.index(layer)
        if cell is None or index is None:
            return collections.Counter()
        if area is None:
            return label_counts(db.Texts(cell.begin_shapes_rec(index)))
        shapes = db.RecursiveShapeIterator(self.layout, cell, index, area, False)
        return label_counts(db.Texts(shapes) & area)

    def own_region(self, layer):
        index = self.index(layer)
        return db.Region(self.top.shapes(index)) if index is not None else db.Region()

    def own_labels(self, layer):
        index = self.index(layer)
        if index is None:
            return collections.Counter()
        return label_counts(db.Texts(self.top.shapes(index)))


class Comparison:

    def __init__(self, reference, candidate):
        self.reference = reference
        self.candidate = candidate
        self.layers = sorted(set(reference.layers) | set(candidate.layers))
        self.children = sorted(set(reference.copies) | set(candidate.copies))
        self.identical_cells = {}
        self.cell_layers = {}

        keys = set(reference.placements) | set(candidate.placements)
        self.unmatched = [key for key in keys if reference.placements[key] != candidate.placements[key]]

    # A cell is identical when its own shapes and placements match one for one and its children are
    # identical. A cell that fails this test can still have the same geometry, which is then decided
    # per layer by an XOR of the flattened cell.
    def identical(self, name):
        if name in self.identical_cells:
            return self.identical_cells[name]
        old = self.reference.cell(name)
        new = self.candidate.cell(name)
        same = old is not None and new is not None
        if same:
            for layer in self.layers:
                if shape_keys(old, self.reference.index(layer)) != shape_keys(new, self.candidate.index(layer)):
                    same = False
                    break
        if same:
            old_children = collections.Counter(placement_key(self.reference.names, item) for item in old.each_inst())
            new_children = collections.Counter(placement_key(self.candidate.names, item) for item in new.each_inst())
            same = old_children == new_children and all(self.identical(key[0]) for key in old_children)
        self.identical_cells[name] = same
        return same

    def cell_differs(self, name, layer):
        if self.identical(name):
            return False
        if (name, layer) not in self.cell_layers:
            old = self.reference.cell(name)
            new = self.candidate.cell(name)
            xor = self.reference.region(old, layer) ^ self.candidate.region(new, layer)
            labels = self.reference.labels(old, layer) != self.candidate.labels(new, layer)
            self.cell_layers[(name, layer)] = not xor.is_empty() or labels
        return self.cell_layers[(name, layer)]

    def compare_layer(self, layer):
        started = time.time()
        reference = self.reference
        candidate = self.candidate

        # Mark differing top-cell shapes
        area = reference.own_region(layer) ^ candidate.own_region(layer)
        boxes = []
        old_labels = reference.own_labels(layer)
        new_labels = candidate.own_labels(layer)
        for text, trans in (old_labels - new_labels) + (new_labels - old_labels):
            point = db.Trans.from_s(trans).disp
            boxes.append(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))

        # Mark unmatched placements
        unmatched = 0
        for key in self.unmatched:
            for side in (reference, candidate):
                if side.placements[key]:
                    box = side.placement_box(key, layer)
                    if not box.empty():
                        boxes.append(box.enlarged(1, 1))
                        unmatched += 1

        # Mark every placement of a changed cell
        changed = [name for name in self.children if self.cell_differs(name, layer)]
        for name in changed:
            for side in (reference, candidate):
                boxes.extend(box.enlarged(1, 1) for box in side.instance_boxes(name, layer))

        # Outside the marked area both top cells hold the same shapes and the same placements of cells
        # that match on this layer, so the flattened layouts can differ only inside it. Flattening just
        # that area keeps the XOR exact at a fraction of the cost.
        area += db.Region(boxes)
        area.merge()
        xor = db.Region()
        label_changes = 0
        if not area.is_empty():
            xor = reference.region(reference.top, layer, area) ^ candidate.region(candidate.top, layer, area)
            xor.merge()
            old_labels = reference.labels(reference.top, layer, area)
            new_labels = candidate.labels(candidate.top, layer, area)
            label_changes = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())

        return {
            "layer": layer,
            "differs": not xor.is_empty() or label_changes > 0,
            "xor_area": xor.area() * reference.layout.dbu ** 2,
            "xor_polygons": xor.count(),
            "label_changes": label_changes,
            "shapes": (reference.shape_count(layer), candidate.shape_count(layer)),
            "areas": area.count(),
            "unmatched": unmatched,
            "changed": len(changed),
            "seconds": time.time() - started,
        }


COMPARISON = None


def compare_one(layer):
    try:
        return COMPARISON.compare_layer(layer)
    except Exception as error:
        return {"layer": layer, "error": f"{type(error).__name__}: {error}"}


def parse_layer(text):
    try:
        layer, datatype = text.split("/")
        return int(layer), int(datatype)
    except ValueError:
        raise Failure(f"--allow takes LAYER/DATATYPE, not '{text}'")


def result_line(result):
    layer = result["layer"]
    number = f"{layer[0]}/{layer[1]}"
    name = NAMES.get(layer, "")
    old, new = result["shapes"]
    shapes = f"shapes {old}" if old == new else f"shapes {old} -> {new}"
    if not result["differs"]:
        return f"{number:<8} {name:<12} same     {shapes}"
    sizes = []
    if result["xor_polygons"]:
        sizes.append(f"xor {result['xor_area']:.3f} um2 in {result['xor_polygons']} polygons")
    if result["label_changes"]:
        sizes.append(f"{result['label_changes']} labels")
    return f"{number:<8} {name:<12} differs  {', '.join(sizes)}, {shapes}"


def compare(arguments, output):
    global COMPARISON
    allowed = {parse_layer(text) for text in arguments.allow}

    # Read both layouts
    sides = []
    for label, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        started = time.time()
        log(f"reading {label} {path}")
        side = Side(label, path, arguments.top)
        log(f"read {label} in {time.time() - started:.1f} s: {side.layout.cells()} cells, {len(side.layers)} layers")
        sides.append(side)
    reference, candidate = sides
    if reference.layout.dbu != candidate.layout.dbu:
        raise Failure(f"database units differ ({reference.layout.dbu} and {candidate.layout.dbu} um)")

    # Compare top-cell placements
    started = time.time()
    for side in sides:
        side.read_placements()
    only_reference = sum((reference.placements - candidate.placements).values())
    only_candidate = sum((candidate.placements - reference.placements).values())
    old_total = sum(reference.placements.values())
    new_total = sum(candidate.placements.values())
    if only_reference == 0 and only_candidate == 0:
        placements = f"instance lists identical ({old_total} instances)"
    else:
        placements = (f"instance lists differ: {old_total} and {new_total} instances, "
                      f"{only_reference} only in the reference, {only_candidate} only in the candidate")
    log(f"read placements in {time.time() - started:.1f} s")

    # Compare placed cells
    started = time.time()
    comparison = Comparison(reference, candidate)
    changed = [name for name in comparison.children if not comparison.identical(name)]
    log(f"compared {len(comparison.children)} placed cells in {time.time() - started:.1f} s, "
        f"{len(changed)} not identical")
    for name in changed[:20]:
        log(f"  not identical: {name}")
    if len(changed) > 20:
        log(f"  and {len(changed) - 20} more")

    # KLayout holds the interpreter lock through its boolean operations, so the layers are shared among
    # forked processes, which inherit both layouts without reading them again.
    COMPARISON = comparison
    layers = comparison.layers
    log(f"comparing {len(layers)} layers in {WORKERS} processes")
    results = []
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(WORKERS, mp_context=context) as pool:
        jobs = [pool.submit(compare_one, layer) for layer in layers]
        for count, job in enumerate(concurrent.futures.as_completed(jobs), start=1):
            result = job.result()
            if "error" in result:
                raise Failure(f"layer {layer_text(result['layer'])}: {result['error']}")
            state = "differs" if result["differs"] else "same"
            log(f"[{count}/{len(layers)}] {layer_text(result['layer'])} {state} in {result['seconds']:.1f} s, "
                f"{result['areas']} areas flattened, {result['unmatched']} unmatched placements, "
                f"{result['changed']} changed cells")
            results.append(result)
    results.sort(key=lambda result: result["layer"])

    # Report layers and verdict
    lines = [f"{arguments.top}: {arguments.reference} against {arguments.candidate}", placements]
    lines += [result_line(result) for result in results]
    differing = [result["layer"] for result in results if result["differs"]]
    lines.append(f"{len(differing)} layers differ: {', '.join(map(layer_text, differing)) or 'none'}")
    for line in lines:
        log(line)
    output.extend(lines)
    refused = [layer for layer in differing if layer not in allowed]
    if refused:
        raise Failure(f"{len(refused)} layers differ outside --allow: {', '.join(map(layer_text, refused))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--report")

    def refuse(message):
        log(f"FAIL: {message}")
        sys.exit(1)

    parser.error = refuse
    arguments = parser.parse_args()

    started = time.time()
    output = []
    status = 1
    try:
        compare(arguments, output)
        verdict = "PASS"
        status = 0
    except Failure as error:
        verdict = f"FAIL: {error}"
    except Exception as error:
        verdict = f"FAIL: {type(error).__name__}: {error}"
    log(verdict)
    output.append(verdict)
    log(f"done in {time.time() - started:.1f} s")

    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.writelines(f"gds_layers: {line}\n" for line in output)
        except OSError as error:
            log(f"FAIL: cannot write {arguments.report}: {error}")
            return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
