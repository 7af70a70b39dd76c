# ------------------------------------------------------------------
# stable_gds.py   GDS written again without time stamps
# ------------------------------------------------------------------

import sys

import klayout.db as db

# The stream writer puts the time of writing into every library and
# structure header, so the same layout would never stream to the same
# bytes twice.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
