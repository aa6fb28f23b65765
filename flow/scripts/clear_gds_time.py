# GDS without write times

import pya

# Read in_file and write out_file, both set by klayout -rd
layout = pya.Layout()
layout.read(in_file)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
