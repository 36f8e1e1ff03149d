#!/usr/bin/env python3
"""Compare a metal-only change's GDS with its base on every mask layer that the
change must keep.

usage: mask_compare.py [--tech LYT] [--stream-map MAP] [--threads N] BASE CHANGED
"""

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only change may alter, in every datatype
ALLOWED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")

# Beyond this many placements of a changed cell, or this share of the die, a
# layer is compared flat over the whole chip instead of area by area.
PLACEMENT_LIMIT = 200000
WHOLE_SHARE = 0.25
# differing areas of a cell's own shapes taken one by one, then as one box
AREA_LIMIT = 1000
SHOWN = 5


class CheckError(Exception):
    pass


# layer map

def read_layer_names(tech_path):
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the technology {tech_path}: {error}")
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties_name.strip())
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {properties_path}: {error}")

    names = {}
    for entry in properties.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            if name.split(".")[0] in ALLOWED:
                raise CheckError(f"{properties_path}: {name} has a source '{source}' without a layer number")
            continue
        names[int(match.group(1)), int(match.group(2))] = name.strip()
    if not names:
        raise CheckError(f"{properties_path} maps no layer")
    return names, properties_path


def allowed_numbers(names, stream_map):
    by_number = collections.defaultdict(set)
    for (number, _), name in names.items():
        by_number[number].add(name.split(".")[0])
    allowed = {}
    for number, layer_names in by_number.items():
        kept = layer_names & set(ALLOWED)
        if kept and len(layer_names) > 1:
            raise CheckError(f"layer {number} has several names: {', '.join(sorted(layer_names))}")
        if kept:
            allowed[number] = kept.pop()
    missing = [name for name in ALLOWED if name not in allowed.values()]
    if missing:
        raise CheckError(f"the layer properties have no number for {', '.join(missing)}")

    # the stream map must agree on every number that it gives a layer
    if stream_map:
        try:
            lines = open(stream_map).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read the stream map {stream_map}: {error}")
        checked = 0
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
                continue
            name, number = fields[0], int(fields[2])
            if name == "NAME":
                name = fields[1].split("/")[0]
            checked += 1
            if (name in ALLOWED or number in allowed) and allowed.get(number) != name:
                raise CheckError(f"the stream map gives {name} layer {number}, "
                                 f"the layer properties {allowed.get(number, 'another layer')}")
        if not checked:
            raise CheckError(f"the stream map {stream_map} has no layer line")
    return allowed


def layer_label(spec, names):
    if spec in names:
        return f"{names[spec]}({spec[0]}/{spec[1]})"
    known = {number: name.split(".")[0] for (number, _), name in names.items()}
    if spec[0] in known:
        return f"{known[spec[0]]}.{spec[1]}({spec[0]}/{spec[1]})"
    return f"unnamed({spec[0]}/{spec[1]})"


# layouts

class Side:
    def __init__(self, role, path):
        self.role = role
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise CheckError(f"cannot read the {role} GDS {path}: {str(error).strip()}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            raise CheckError(f"the {role} GDS must have exactly one top cell, it has {names}")
        self.top = tops[0]
        self.specs = {(info.layer, info.datatype): index
                      for index, info in ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}

    def index(self, spec):
        return self.specs.get(spec)

    def cell(self, name):
        return self.layout.cell(name) if self.layout.has_cell(name) else None

    def prepare(self, present, compared):
        """Bit masks of the compared layers in each cell, and flat shape counts."""
        bits_of = {spec: 1 << bit for bit, spec in enumerate(compared)}
        self.own = {}
        self.masks = {}
        own_counts = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            bits = 0
            counts = []
            for spec in present:
                index = self.index(spec)
                if index is None or cell.shapes(index).is_empty():
                    counts.append((0, 0))
                    continue
                shapes = cell.shapes(index)
                texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
                counts.append((shapes.size() - texts, texts))
                bits |= bits_of.get(spec, 0)
            self.own[cell_index] = bits
            for child in cell.each_child_cell():
                bits |= self.masks[child]
            self.masks[cell_index] = bits
            own_counts[cell_index] = counts

        # flat counts from the own counts and the instance multiplicities
        flat = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            totals = [list(pair) for pair in own_counts[cell_index]]
            multiplicity = collections.Counter()
            for instance in cell.each_inst():
                multiplicity[instance.cell_index] += instance.cell_inst.size()
            for child, times in multiplicity.items():
                for total, (shapes, texts) in zip(totals, flat[child]):
                    total[0] += shapes * times
                    total[1] += texts * times
            flat[cell_index] = totals
        self.flat_counts = {spec: sum(pair) for spec, pair in zip(present, flat[self.top.cell_index()])}

    def mask(self, name):
        cell = self.cell(name)
        return self.masks[cell.cell_index()] if cell else 0

    def placements(self, cell_index, memo):
        """Transformations of a cell into the top, or None past the limit."""
        if cell_index in memo:
            return memo[cell_index]
        if cell_index == self.top.cell_index():
            memo[cell_index] = [db.ICplxTrans()]
            return memo[cell_index]
        result = []
        for parent in self.layout.cell(cell_index).each_parent_inst():
            above = self.placements(parent.parent_cell_index(), memo)
            if above is None:
                result = None
                break
            for member in parent.child_inst().cell_inst.each_cplx_trans():
                result.extend(outer * member for outer in above)
            if len(result) > PLACEMENT_LIMIT:
                result = None
                break
        memo[cell_index] = result
        return result


def text_key(text):
    return (text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror())


def own_shapes(side, cell, spec):
    region = db.Region()
    texts = collections.Counter()
    index = side.index(spec)
    if cell is None or index is None:
        return region, texts
    region.insert(cell.shapes(index))
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        texts[text_key(shape.text)] += 1
    return region, texts


def relevant_instances(side, cell, masks):
    found = {}
    counts = collections.Counter()
    names = {}
    for instance in cell.each_inst():
        child = instance.cell_index
        if child not in names:
            name = side.layout.cell(child).name
            names[child] = name if masks(name) else None
        if names[child] is None:
            continue
        trans = instance.cplx_trans
        key = (names[child], trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
        if instance.is_regular_array():
            key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
        counts[key] += 1
        found.setdefault(key, instance)
    return counts, found


def compare_hierarchy(base, change, specs, dbu):
    """Walk both hierarchies from the top. Returns the differences found, each
    as (cell in base, cell in change, layer bits, boxes in that cell), with a
    line on each for the log."""

    def masks(name):
        return base.mask(name) | change.mask(name)

    findings = []
    notes = []
    pairs = [(base.top, change.top)]
    seen = set()
    while pairs:
        cell_base, cell_change = pairs.pop()
        if (cell_base.cell_index(), cell_change.cell_index()) in seen:
            continue
        seen.add((cell_base.cell_index(), cell_change.cell_index()))
        where = (cell_base.cell_index(), cell_change.cell_index())

        # own shapes
        own = base.own[cell_base.cell_index()] | change.own[cell_change.cell_index()]
        for bit, spec in enumerate(specs):
            if not own >> bit & 1:
                continue
            region_base, texts_base = own_shapes(base, cell_base, spec)
            region_change, texts_change = own_shapes(change, cell_change, spec)
            difference = region_base ^ region_change
            if not difference.is_empty():
                boxes = [polygon.bbox() for polygon in difference.each()]
                findings.append((where, 1 << bit, boxes if len(boxes) <= AREA_LIMIT else [difference.bbox()]))
                notes.append(f"{cell_base.name}: own shapes on {spec[0]}/{spec[1]} differ "
                             f"within {microns(difference.bbox(), dbu)}")
            for key in (texts_base - texts_change) + (texts_change - texts_base):
                point = db.Point(key[1], key[2])
                findings.append((where, 1 << bit, [db.Box(point, point)]))
                notes.append(f"{cell_base.name}: text '{key[0]}' on {spec[0]}/{spec[1]} "
                             f"at ({point.x * dbu:.3f} {point.y * dbu:.3f}) differs")

        # instances of cells that hold compared layers
        counts_base, found_base = relevant_instances(base, cell_base, masks)
        counts_change, found_change = relevant_instances(change, cell_change, masks)
        for counts, other, found, role in ((counts_base, counts_change, found_base, "base"),
                                           (counts_change, counts_base, found_change, "change")):
            for key in counts - other:
                findings.append((where, masks(key[0]), [found[key].bbox()]))
                notes.append(f"{cell_base.name}: {key[0]} at {microns(found[key].bbox(), dbu)} "
                             f"placed only in {role}")

        # children by name, where both layouts have them
        for name in {key[0] for key in counts_base} | {key[0] for key in counts_change}:
            child_base, child_change = base.cell(name), change.cell(name)
            if child_base is not None and child_change is not None:
                pairs.append((child_base, child_change))
    return findings, notes, len(seen)


def suspect_areas(findings, base, change, specs):
    """Differences in top coordinates, per layer bit; None for the whole chip."""
    areas = collections.defaultdict(db.Region)
    whole = set()
    memo_base, memo_change = {}, {}
    for (index_base, index_change), bits, boxes in findings:
        above = []
        for side, index, memo in ((base, index_base, memo_base), (change, index_change, memo_change)):
            found = side.placements(index, memo)
            if found is None:
                above = None
                break
            above.extend(found)
        for bit in range(len(specs)):
            if not bits >> bit & 1:
                continue
            if above is None:
                whole.add(bit)
                continue
            for trans in above:
                for box in boxes:
                    areas[bit].insert(box.transformed(trans).enlarged(1, 1))
    die_area = base.top.bbox().area()
    result = {}
    for bit in set(areas) | whole:
        if bit in whole:
            result[bit] = None
            continue
        region = areas[bit].merged()
        result[bit] = None if region.area() > WHOLE_SHARE * die_area else region
    return result


# flat comparison

def flat_layer(side, spec, area, store):
    index = side.index(spec)
    if index is None:
        return db.Region(), collections.Counter()
    if area is None:
        region = db.Region(side.top.begin_shapes_rec(index), store)
        iterator = side.top.begin_shapes_rec(index)
    else:
        region = db.Region(db.RecursiveShapeIterator(side.layout, side.top, index, area, False))
        iterator = db.RecursiveShapeIterator(side.layout, side.top, index, area, False)
    iterator.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    while not iterator.at_end():
        texts[text_key(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return region, texts


def compare_flat(base, change, spec, area, threads):
    """Differences of one layer, summed up while the deep shape store lives."""
    store = None
    if area is None:
        store = db.DeepShapeStore()
        store.threads = threads
    region_base, texts_base = flat_layer(base, spec, area, store)
    region_change, texts_change = flat_layer(change, spec, area, store)
    difference = region_base ^ region_change
    if area is not None:
        difference &= area
    boxes = []
    for polygon in difference.each():
        boxes.append(polygon.bbox())
        if len(boxes) >= 1000:
            break
    boxes.sort(key=lambda box: (box.left, box.bottom))
    summary = (difference.count(), difference.area(), boxes)
    return summary, texts_base - texts_change, texts_change - texts_base


def microns(box, dbu):
    return (f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}; "
            f"{box.right * dbu:.3f} {box.top * dbu:.3f})")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    default_tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt")
    parser.add_argument("--tech", default=default_tech)
    parser.add_argument("--stream-map")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args(argv[1:])
    start = time.time()
    results = collections.Counter()

    def item(status, name, text):
        print(f"{status} {name}: {text}", flush=True)
        results["failed" if status == "FAIL" else "passed"] += 1

    def close():
        print(f"{results['passed']} passed, {results['failed']} failed")
        return 1 if results["failed"] or not results["passed"] else 0

    print(f"base   {args.base}\nchange {args.changed}")
    try:
        names, properties_path = read_layer_names(args.tech)
        allowed = allowed_numbers(names, args.stream_map)
        order = sorted(allowed.items(), key=lambda pair: ALLOWED.index(pair[1]))
        others = len({number for number, _ in names}) - len(allowed)
        item("PASS", "layer-map", ", ".join(f"{name} {number}" for number, name in order)
             + f" may change, {others} other layer numbers named by {os.path.basename(properties_path)}"
             + (f", agreeing with {os.path.basename(args.stream_map)}" if args.stream_map else ""))

        base = Side("base", args.base)
        change = Side("change", args.changed)
        dbu = base.layout.dbu
        item("PASS", "files", f"both read, {base.layout.cells()} and {change.layout.cells()} cells")
        if abs(base.layout.dbu - change.layout.dbu) > 1e-12:
            item("FAIL", "database-unit", f"{base.layout.dbu} um in base, {change.layout.dbu} um in change")
            return close()
        item("PASS", "database-unit", f"{dbu} um")
        item("PASS" if base.top.name == change.top.name else "FAIL", "top-cell",
             f"{base.top.name} in base, {change.top.name} in change")
        die_base, die_change = base.top.bbox(), change.top.bbox()
        item("PASS" if die_base == die_change else "FAIL", "die",
             f"{microns(die_base, dbu)} in base, {microns(die_change, dbu)} in change")

        # every layer and datatype in either file, but the allowed ones, is compared
        present = sorted(set(base.specs) | set(change.specs))
        specs = [spec for spec in present if spec[0] not in allowed]
        for side in (base, change):
            side.prepare(present, specs)
        for spec in present:
            if spec[0] in allowed:
                item("N/A", layer_label(spec, names),
                     f"may change, {base.flat_counts[spec]} shapes in base, {change.flat_counts[spec]} in change")

        findings, notes, pairs = compare_hierarchy(base, change, specs, dbu)
        areas = suspect_areas(findings, base, change, specs)
        print(f"hierarchy: {pairs} cell pairs compared, {len(findings)} differences, "
              f"{len(areas)} of {len(specs)} layers to compare flat ({time.time() - start:.0f} s)")
        for note in notes[:SHOWN]:
            print(f"  {note}")
        if len(notes) > SHOWN:
            print(f"  and {len(notes) - SHOWN} more")
        sys.stdout.flush()

        for bit, spec in enumerate(specs):
            label = layer_label(spec, names)
            counts = f"{base.flat_counts[spec]} shapes in base, {change.flat_counts[spec]} in change"
            if bit not in areas:
                item("PASS", label, f"{counts}, same cells and placements")
                continue
            area = areas[bit]
            (differing, differing_area, boxes), only_base, only_change = \
                compare_flat(base, change, spec, area, args.threads)
            scope = ("flat over the whole chip" if area is None
                     else f"flat over {area.count()} areas of {area.area() * dbu * dbu:.1f} um2")
            if not differing and not only_base and not only_change:
                item("PASS", label, f"{counts}, {scope}, no difference")
                continue
            parts = []
            if differing:
                parts.append(f"{differing} differing areas of {differing_area * dbu * dbu:.3f} um2, first "
                             + " ".join(microns(box, dbu) for box in boxes[:SHOWN]))
            for texts, where in ((only_base, "base"), (only_change, "change")):
                if texts:
                    shown = list(texts)[:SHOWN]
                    parts.append(f"{sum(texts.values())} texts only in {where}, first "
                                 + " ".join(f"'{key[0]}' at ({key[1] * dbu:.3f} {key[2] * dbu:.3f})" for key in shown))
            item("FAIL", label, f"{counts}, {scope}, " + "; ".join(parts))
    except CheckError as error:
        item("FAIL", "input", str(error))
    except Exception:
        traceback.print_exc()
        item("FAIL", "crash", "the comparison stopped, see the trace above")
    print(f"compared in {time.time() - start:.0f} s")
    return close()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
