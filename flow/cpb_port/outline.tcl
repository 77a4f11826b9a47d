# The core holds the routed cells and taps of the last layout (3,499 um2) at 58%, which is 6,033 um2.
# At 51.84 um (960 sites) the core leaves the 528 north-edge pins their two M5 tracks each and lets
# the macro group above fit within the partition's pitch, and 116.1 um (430 rows) comes nearest that area.
set die_width 54.0
set die_height 118.26
