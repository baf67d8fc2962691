"""Write a copy of a layout with one M2 wire of 10 nm, under M2's 18 nm width,
at the middle of a window, for the window DRC check's bad input."""

import sys

import klayout.db as db

source, column, row, output = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.dbbox()
width = die.width() / 30
height = die.height() / 22
x = die.left + (column + 0.5) * width
y = die.bottom + (row + 0.5) * height
top.shapes(layout.layer(20, 0)).insert(db.DBox(x, y, x + 1.0, y + 0.010))
layout.write(output)
