import argparse

import klayout.db as pya

parser = argparse.ArgumentParser(description='Copy a GDS with one box added to one cell')
parser.add_argument('--gds', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--layer', required=True, help='layer/datatype')
parser.add_argument('--box', required=True, help='x1,y1,x2,y2 in microns')
parser.add_argument('--cell', help='cell to draw in; the top cell by default')
arguments = parser.parse_args()

layout = pya.Layout()
layout.read(arguments.gds)
cell = layout.cell(arguments.cell) if arguments.cell else layout.top_cell()
if cell is None:
    raise SystemExit(f'{arguments.gds} has no cell {arguments.cell}')
number, datatype = (int(value) for value in arguments.layer.split('/'))
x1, y1, x2, y2 = (float(value) for value in arguments.box.split(','))
cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(x1, y1, x2, y2))
layout.write(arguments.out)
print(f'{arguments.out}: box {arguments.box} on {arguments.layer} in {cell.name}')
