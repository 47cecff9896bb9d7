#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

try:
    import klayout.db as pya
except ImportError:
    import pya


class MaskError(Exception):
    pass


def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        raise MaskError(f'cannot read {path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f'{path} has {len(tops)} top cells')
    return layout, tops[0]


def layer_names(path):
    """Name of each layer/datatype from a KLayout layer properties file."""
    if not path:
        return {}
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError:
        raise MaskError(f'cannot read {path}')
    names = {}
    for name, source in re.findall(r'<name>([^<]*)</name>\s*<source>(\d+/\d+)', text):
        names.setdefault(source, name)
    return names


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


# HIERARCHY
def cell_content(layout, cell, indexes):
    """Shapes of each layer and the instances of one cell, in a form that compares across layouts."""
    content = {}
    for key, index in indexes.items():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            content[key] = shapes
    content['instances'] = sorted(instance_key(instance) for instance in cell.each_inst())
    return content


def instance_key(instance):
    array = instance.cell_inst
    return (instance.cell.name, str(array.trans), str(array.a), str(array.b), array.na, array.nb) \
        if array.is_regular_array() else (instance.cell.name, str(array.trans))


def changed_cells(layout_a, top_a, indexes_a, layout_b, top_b, indexes_b):
    """Cells below the top that both files have and that differ, each with the layers that it changes. A cell whose
    instances differ may change every layer."""
    cells_b = {cell.name: cell for cell in layout_b.each_cell()}
    every = set(indexes_a) | set(indexes_b)
    changed = {}
    for cell in layout_a.each_cell():
        if cell.cell_index() == top_a.cell_index() or cell.name not in cells_b:
            continue
        other = cells_b[cell.name]
        if other.cell_index() == top_b.cell_index():
            changed[cell.name] = every
            continue
        content_a = cell_content(layout_a, cell, indexes_a)
        content_b = cell_content(layout_b, other, indexes_b)
        if content_a['instances'] != content_b['instances']:
            changed[cell.name] = every
            continue
        layers = {key for key in every if content_a.get(key) != content_b.get(key)}
        if layers:
            changed[cell.name] = layers
    return changed


# COMPARISON
class TopDifference:
    """The top cell's own shapes and the instances that one file has and the other lacks.

    On a layer that no cell below the top changes, the files can differ only where these differ, so the exact
    comparison is made inside that region alone. Labels are compared on such layers only."""

    def __init__(self, layout, top, other_keys):
        self.layout = layout
        self.top = top
        self.extra = layout.create_cell('MASK_DIFF_EXTRA')
        for instance in top.each_inst():
            if instance_key(instance) not in other_keys:
                self.extra.insert(instance.cell_inst.dup())

    def candidate(self, index):
        if index is None:
            return pya.Region()
        region = pya.Region(self.top.shapes(index))
        region += pya.Region(self.extra.begin_shapes_rec(index))
        return region

    def labels(self, index):
        if index is None:
            return set()
        texts = set()
        for shape in self.top.shapes(index).each(pya.Shapes.STexts):
            texts.add((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y))
        for shape in self.extra.begin_shapes_rec(index).each():
            if shape.shape().is_text():
                text = shape.shape().text.transformed(shape.trans())
                texts.add((text.string, text.trans.disp.x, text.trans.disp.y))
        return texts

    def within(self, index, region):
        if index is None or region.is_empty():
            return pya.Region()
        shapes = pya.Region(pya.RecursiveShapeIterator(self.layout, self.top, index, region, False))
        return shapes & region


def tiled_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, threads):
    """Shapes only in A and only in B on one layer, tile by tile over the whole die."""
    only_a = pya.Region()
    only_b = pya.Region()
    processor = pya.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    if index_a is None:
        processor.input('a', pya.Region())
    else:
        processor.input('a', layout_a, top_a.cell_index(), index_a)
    if index_b is None:
        processor.input('b', pya.Region())
    else:
        processor.input('b', layout_b, top_b.cell_index(), index_b)
    processor.output('only_a', only_a)
    processor.output('only_b', only_b)
    processor.queue('_output(only_a, a - b); _output(only_b, b - a);')
    processor.execute('layer comparison')
    return only_a, only_b


def main():
    parser = argparse.ArgumentParser(description='Layer-by-layer comparison of two GDS files')
    parser.add_argument('--reference', required=True, help='GDS of the layout before the change')
    parser.add_argument('--revision', required=True, help='GDS of the layout after it')
    parser.add_argument('--layers', help='KLayout layer properties file that names the layers')
    parser.add_argument('--allow', action='append', default=[],
                        help='name or layer/datatype pattern of layers that may differ; any other that differs fails')
    parser.add_argument('--report', help='file for the table of layers')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
        layout_a, top_a = read_layout(arguments.reference)
        layout_b, top_b = read_layout(arguments.revision)
    except MaskError as error:
        print(f'FAIL {error}')
        sys.exit(1)
    if layout_a.dbu != layout_b.dbu:
        print(f'FAIL database units differ: {layout_a.dbu} and {layout_b.dbu}')
        sys.exit(1)
    unit = layout_a.dbu * layout_a.dbu

    indexes_a = layer_indexes(layout_a)
    indexes_b = layer_indexes(layout_b)
    keys = sorted(set(indexes_a) | set(indexes_b))
    changed = changed_cells(layout_a, top_a, indexes_a, layout_b, top_b, indexes_b)

    # A layer on which a cell below the top differs is compared over the whole die, tile by tile. Every other layer
    # can differ only where the top cell's own shapes and instances differ, and is compared there alone
    suspect = set().union(*changed.values()) if changed else set()
    if changed:
        mode = f'{len(changed)} cells below the top differ (first {sorted(changed)[0]}), {len(suspect)} layers ' \
               f'compared over the whole die'
    else:
        mode = 'the cells below the top are the same'
    keys_a = {instance_key(instance) for instance in top_a.each_inst()}
    keys_b = {instance_key(instance) for instance in top_b.each_inst()}
    side_a = TopDifference(layout_a, top_a, keys_b)
    side_b = TopDifference(layout_b, top_b, keys_a)
    rows = []
    for key in keys:
        index_a = indexes_a.get(key)
        index_b = indexes_b.get(key)
        if key in suspect:
            only_a, only_b = tiled_xor(layout_a, top_a, index_a, layout_b, top_b, index_b, arguments.threads)
            rows.append((key, only_a.area() * unit, only_b.area() * unit, 0))
            continue
        region = side_a.candidate(index_a) ^ side_b.candidate(index_b)
        shapes_a = side_a.within(index_a, region)
        shapes_b = side_b.within(index_b, region)
        labels = len(side_a.labels(index_a) ^ side_b.labels(index_b))
        rows.append((key, (shapes_a - shapes_b).area() * unit, (shapes_b - shapes_a).area() * unit, labels))

    # TABLE
    lines = [f'layers of {arguments.revision} against {arguments.reference}: {mode}',
             f'{"layer":<9} {"name":<22} {"differing um2":>14} {"only before":>12} {"only after":>12} {"labels":>7}']
    differing = []
    failures = []
    for key, only_a, only_b, labels in rows:
        source = f'{key[0]}/{key[1]}'
        name = names.get(source, '')
        if only_a == 0 and only_b == 0 and labels == 0:
            continue
        differing.append(f'{name or source} ({source})' if name else source)
        lines.append(f'{source:<9} {name:<22} {only_a + only_b:14.4f} {only_a:12.4f} {only_b:12.4f} {labels:7d}')
        if arguments.allow and not any(fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(source, pattern)
                                       for pattern in arguments.allow):
            failures.append(f'{name or source} ({source}) differs by {only_a + only_b:.4f} um2 and {labels} labels, '
                            f'outside the layers allowed to change')
    lines.append(f'{len(differing)} of {len(rows)} layers differ' + (': ' + ', '.join(differing) if differing else ''))
    if arguments.report:
        with open(arguments.report, 'w') as channel:
            channel.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        sys.exit(1)
    print('MASK DIFF PASS' if arguments.allow else 'MASK DIFF DONE')


if __name__ == '__main__':
    main()
