# Repair only, never sign-off. In scan shift sign-off takes a register of the pass-through as the
# reference of the die inputs, 11.8 ps after the macro clock pin that the repair's session takes at
# the fast corner, so die0_flit_data[82] read +35.6 ps of hold at sign-off against +22.2 ps here
# (runs/fix.rst). The shift repair holds the die inputs 10 ps less far beyond its own reference,
# since their pads cost functional setup.
set_input_delay {*}$test_at -min 10 [get_ports {die*_flit_data* die*_flit_valid}]

# The flat timing of both levels refers the pass-through outputs to the mean TCK arrival at the
# registers of both levels, which in scan shift lies after that of the top's own registers, so
# lt_out[191] read -36.8 ps flat at +14.8 ps in sign-off (runs/fix.rst). The shift repair of the top
# holds the pass-through outputs 45 ps beyond its own reference, as in the derivatives.
set_output_delay {*}$test_at -min -45 [get_ports lt_out*]
