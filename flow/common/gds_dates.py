import pya

# Stream dates are cleared, so that streaming an unchanged DEF again gives the same bytes and a sign-off run
# that judged the GDS still matches it.
layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
