# Repair only, never sign-off. The flat timing of both levels refers the pass-through outputs to the
# mean TCK arrival at the registers of both levels, which in scan shift lies about 50 ps after that
# of the top's own registers, so lt_out[118] held with 40.7 ps here read -1.6 ps flat (run top-d32-2).
# The shift repair of the top holds the pass-through outputs 45 ps beyond its own reference.
set_output_delay {*}$test_at -min -45 [get_ports lt_out*]
