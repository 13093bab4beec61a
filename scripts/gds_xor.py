import argparse
import collections
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
SAME_CELL = (db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.Silent)
LAYER_TABLE = ('ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'sg13g2.lyp')
DETAIL_LIMIT = 20


class Abort(Exception):
    pass


class LayerTable:

    def __init__(self):
        pdk_root = os.environ.get('PDK_ROOT')
        if not pdk_root:
            raise Abort('PDK_ROOT is not set, so the layer table cannot be found')
        self.path = os.path.join(pdk_root, *LAYER_TABLE)
        try:
            root = ElementTree.parse(self.path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Abort(f'cannot read layer table {self.path}: {error}')

        self.exact = {}
        self.numbers = collections.defaultdict(set)
        for node in root.iter('properties'):
            name = (node.findtext('name') or '').strip()
            match = re.match(r'\s*(\d+)/(\d+)', node.findtext('source') or '')
            if not name or not match:
                continue
            base, _, purpose = name.partition('.')
            key = (int(match[1]), int(match[2]))
            self.exact.setdefault(key, (base, purpose))
            self.numbers[key[0]].add(base)
        if not self.exact:
            raise Abort(f'no layer/datatype entries in {self.path}')
        self.names = {base for bases in self.numbers.values() for base in bases}

    def lookup(self, key):
        if key in self.exact:
            return self.exact[key]
        bases = self.numbers.get(key[0], set())
        if len(bases) == 1:
            return next(iter(bases)), '?'
        return f'{key[0]}/{key[1]}', '?'


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Abort(f'{path}: no such file')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Abort(f'{path}: {error}')
    top = layout.cell(top_name)
    if top is None:
        raise Abort(f'{path}: no cell named {top_name}')
    return layout, top


def placement(instance):
    array = instance.cell_inst
    trans = array.cplx_trans
    key = (instance.cell.name, trans.disp.x, trans.disp.y, trans.angle, trans.mag, trans.is_mirror())
    if array.is_regular_array():
        key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return key


# placements that match on both sides and whose cells compare equal go to a
# shared cell, all else is copied into each side's own cell. The flat xor is
# then exactly (own base ^ own eco) - shared, so only the edits get flattened.
class Split:

    def __init__(self, base, base_top, eco, eco_top):
        self.base = base
        self.eco = eco
        self.same = {}
        self.recursed = 0
        self.common = base.create_cell('$gds_xor_common')
        self.own_base = base.create_cell('$gds_xor_own')
        self.own_eco = eco.create_cell('$gds_xor_own')
        self.walk(base_top, eco_top, db.ICplxTrans())

    def identical(self, cell):
        name = cell.name
        if name not in self.same:
            other = self.eco.cell(name)
            self.same[name] = other is not None and db.LayoutDiff().compare(cell, other, SAME_CELL)
        return self.same[name]

    def walk(self, base_cell, eco_cell, trans):
        for layer in self.base.layer_indexes():
            self.own_base.shapes(layer).insert(base_cell.shapes(layer), trans)
        for layer in self.eco.layer_indexes():
            self.own_eco.shapes(layer).insert(eco_cell.shapes(layer), trans)

        groups = collections.defaultdict(lambda: ([], []))
        for instance in base_cell.each_inst():
            groups[placement(instance)][0].append(instance.cell_inst)
        for instance in eco_cell.each_inst():
            groups[placement(instance)][1].append(instance.cell_inst)

        for base_arrays, eco_arrays in groups.values():
            shared = min(len(base_arrays), len(eco_arrays))
            for array in base_arrays[shared:]:
                self.own_base.insert(array.transformed(trans))
            for array in eco_arrays[shared:]:
                self.own_eco.insert(array.transformed(trans))
            if not shared:
                continue

            base_child = self.base.cell(base_arrays[0].cell_index)
            if self.identical(base_child):
                for array in base_arrays[:shared]:
                    self.common.insert(array.transformed(trans))
            # arrays and all-angle or magnified placements are copied whole, because
            # composing such a transform would round the child offsets to the grid
            elif base_arrays[0].is_regular_array() or base_arrays[0].is_complex():
                for array in base_arrays[:shared]:
                    self.own_base.insert(array.transformed(trans))
                for array in eco_arrays[:shared]:
                    self.own_eco.insert(array.transformed(trans))
            else:
                eco_child = self.eco.cell(eco_arrays[0].cell_index)
                for array in base_arrays[:shared]:
                    self.recursed += 1
                    self.walk(base_child, eco_child, trans * array.cplx_trans)


def polygon_shapes(layout, cell, layer):
    shapes = db.RecursiveShapeIterator(layout, cell, layer)
    shapes.shape_flags = POLYGONS
    return shapes


def labels(layout, cell, layer):
    found = collections.Counter()
    shapes = db.RecursiveShapeIterator(layout, cell, layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def flat_xor(base, base_top, base_layer, eco, eco_top, eco_layer, threads):
    tiles = db.TilingProcessor()
    tiles.dbu = base.dbu
    tiles.threads = threads
    tiles.tile_size(200.0, 200.0)
    tiles.input('base', polygon_shapes(base, base_top, base_layer))
    tiles.input('eco', polygon_shapes(eco, eco_top, eco_layer))
    result = db.Region()
    tiles.output('result', result)
    tiles.queue('_output(result, base ^ eco)')
    tiles.execute('gds xor')
    return result


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# give both layouts the same layer list, because a layer missing on one side
# makes every cell compare unequal and the hierarchical xor then flattens all
def match_layers(base, eco):
    keys = set(layer_keys(base)) | set(layer_keys(eco))
    for layout in (base, eco):
        for key in keys:
            layout.layer(db.LayerInfo(*key))


def microns(value, dbu):
    return f'{value * dbu:.3f}'


def differences(base, base_top, eco, eco_top, split, threads):
    base_layers = layer_keys(base)
    eco_layers = layer_keys(eco)
    for key in sorted(base_layers):
        base_layer = base_layers[key]
        eco_layer = eco_layers[key]

        if split is None:
            difference = flat_xor(base, base_top, base_layer, eco, eco_top, eco_layer, threads)
            base_labels = labels(base, base_top, base_layer)
            eco_labels = labels(eco, eco_top, eco_layer)
            all_angle = None
        else:
            operands = [db.Region(polygon_shapes(base, split.own_base, base_layer)),
                        db.Region(polygon_shapes(eco, split.own_eco, eco_layer))]
            difference = operands[0] ^ operands[1]
            if not difference.is_empty():
                shared = polygon_shapes(base, split.common, base_layer)
                shared.region = difference
                operands.append(db.Region(shared))
                difference -= operands[2]
            all_angle = any(not region.non_rectilinear().is_empty() for region in operands)
            base_labels = labels(base, split.own_base, base_layer)
            eco_labels = labels(eco, split.own_eco, eco_layer)

        yield key, difference.merged(), base_labels - eco_labels, eco_labels - base_labels, all_angle


def compare(arguments, table, allowed):
    started = time.time()
    base, base_top = read_layout(arguments.base, arguments.top)
    eco, eco_top = read_layout(arguments.eco, arguments.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Abort(f'database units differ ({base.dbu} against {eco.dbu} um)')
    dbu = base.dbu
    match_layers(base, eco)

    split = None if arguments.flat else Split(base, base_top, eco, eco_top)
    rows = []
    details = []
    layer_count = 0
    rounded = []
    for key, difference, base_only, eco_only, all_angle in differences(
            base, base_top, eco, eco_top, split, arguments.threads):
        layer_count += 1
        if all_angle:
            rounded.append('{} {}/{}'.format(table.lookup(key)[0], *key))
        label_count = sum(base_only.values()) + sum(eco_only.values())
        if difference.is_empty() and not label_count:
            continue

        name, purpose = table.lookup(key)
        rows.append((name, key, purpose, difference.count(), difference.area() * dbu * dbu,
                     label_count, name in allowed))
        for polygon in itertools.islice(difference.each(), DETAIL_LIMIT):
            box = polygon.bbox()
            details.append(f'{name} {key[0]}/{key[1]} xor box ({microns(box.left, dbu)}, '
                           f'{microns(box.bottom, dbu)}) ({microns(box.right, dbu)}, {microns(box.top, dbu)})')
        for side, found in (('base', base_only), ('eco', eco_only)):
            for (string, x, y), count in sorted(found.items())[:DETAIL_LIMIT]:
                details.append(f'{name} {key[0]}/{key[1]} label only in {side}: {string!r} '
                               f'at ({microns(x, dbu)}, {microns(y, dbu)}) x{count}')

    if split is None:
        method = f'flat tiled xor, {arguments.threads} threads'
    else:
        changed = sum(1 for same in split.same.values() if not same)
        method = (f'hierarchical xor, {len(split.same)} cells compared, '
                  f'{changed} differ, {split.recursed} placements opened')

    lines = [f'base   {arguments.base}',
             f'eco    {arguments.eco}',
             f'top    {arguments.top}',
             f'layers {table.path}',
             f'method {method}',
             '',
             f'{"layer":<12} {"number":>6} {"datatype":>8} {"purpose":<9} {"polygons":>9} '
             f'{"area um^2":>14} {"labels":>7}  allowed']
    for name, key, purpose, count, area, label_count, ok in rows:
        lines.append(f'{name:<12} {key[0]:>6} {key[1]:>8} {purpose:<9} {count:>9} '
                     f'{area:>14.4f} {label_count:>7}  {"yes" if ok else "no"}')
    if not rows:
        lines.append('(no layer differs)')
    if rounded:
        lines += ['', f'note: non-rectilinear shapes take part on {", ".join(rounded)}, so counts and '
                      'areas there carry grid rounding at crossing edges']

    refused = sorted({row[0] for row in rows if not row[6]})
    seconds = time.time() - started
    if refused:
        verdict = (f'gds-xor: FAIL {len(rows)} of {layer_count} layer/datatype pairs differ, '
                   f'outside the allowed set: {", ".join(refused)} ({seconds:.1f} s)')
    else:
        verdict = (f'gds-xor: PASS {len(rows)} of {layer_count} layer/datatype pairs differ, '
                   f'all allowed ({seconds:.1f} s)')

    print('\n'.join(lines))
    if arguments.report:
        with open(arguments.report, 'w') as report:
            report.write('\n'.join(lines + [''] + details + ['', verdict]) + '\n')
    print(verdict)
    return 1 if refused else 0


def main():
    parser = argparse.ArgumentParser(
        description='List the GDS layers that differ between two layouts and check them '
                    'against the layers a metal-only change may touch.')
    parser.add_argument('base', help='GDS before the change')
    parser.add_argument('eco', help='GDS after the change')
    parser.add_argument('--top', required=True, help='top cell compared in both files')
    parser.add_argument('--allow', required=True,
                        help='comma-separated layer names from the kit layer table that may differ')
    parser.add_argument('--report', help='write the table and the difference locations to this file')
    parser.add_argument('--threads', type=int, default=4, help='threads for --flat (default 4)')
    parser.add_argument('--flat', action='store_true',
                        help='xor the fully flattened top tile by tile instead of by hierarchy (slow)')
    arguments = parser.parse_args()

    try:
        if arguments.threads < 1:
            raise Abort('--threads must be at least 1')
        table = LayerTable()
        allowed = {name.strip() for name in arguments.allow.split(',') if name.strip()}
        unknown = sorted(allowed - table.names)
        if unknown:
            raise Abort(f'--allow names not in {table.path}: {", ".join(unknown)}')
        return compare(arguments, table, allowed)
    except Abort as error:
        print(f'gds-xor: ERROR {error}', file=sys.stderr)
    except Exception as error:
        print(f'gds-xor: ERROR {type(error).__name__}: {error}', file=sys.stderr)
    return 2


if __name__ == '__main__':
    sys.exit(main())
