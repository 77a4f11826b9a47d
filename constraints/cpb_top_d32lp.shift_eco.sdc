# Repair only, never sign-off. The flat timing of both levels refers the pass-through outputs to the
# mean TCK arrival at the registers of both levels, which in scan shift lies about 50 ps after that
# of the top's own registers, so lt_out[118] held with 40.7 ps here read -1.6 ps flat (run top-d32-2).
# The shift repair of the top holds the pass-through outputs 45 ps beyond its own reference.
set_output_delay {*}$test_at -min -45 [get_ports lt_out*]

# Sign-off took a register behind one of the top's own clock gates as the reference of the pass-through
# inputs in scan shift, 57 ps ahead of the pass-through registers at the fast corner, so lt_in[103]
# read -2.1 ps (run top-d32lp-3). The shift repair holds the pass-through inputs 20 ps beyond its own
# reference.
set_input_delay {*}$test_at -min -20 [get_ports lt_in*]
