# The power-recovered partition keeps the derivative's width, and with it the north-edge pins and the
# macro groups above them. Its height comes from the routed cells and taps of its last layout,
# 3,508.7 um2 on the 62.1 um wide core at 358 rows (run port-d32lp-6), at 58%: 361 rows.
set die_width 64.26
set die_height 99.63
