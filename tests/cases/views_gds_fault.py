#!/usr/bin/env python3
# One SRAM cell loses its shapes and its subcells, as when the flow streams
# the block without the macro GDS.
import sys

import klayout.db as db

source, cell_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
layout.cell(cell_name).clear()
layout.write(target)
