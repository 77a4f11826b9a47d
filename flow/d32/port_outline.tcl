# The derivative's partition, wider and shorter than that of 1.1 so that the die with two macro rows
# stays near 1.6:1. 1,150 sites and 392 rows.
set die_width 64.26
set die_height 108.0
