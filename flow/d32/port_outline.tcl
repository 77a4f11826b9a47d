# The derivative's partition is wider and shorter than that of 1.1, so that the die with two macro
# rows stays near 1.6:1. Its first layout, 64.26 x 108 um, routed at 56.4%, 3,707 um2 of cells and
# taps on a 62.1 x 105.84 um core. At the same width 381 rows come nearest 58%.
set die_width 64.26
set die_height 105.03
