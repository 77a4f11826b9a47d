# Both clocks of the partition, with nothing held, so that its timing view has the arcs of both modes.
# Derates, uncertainty and port drivers are left to the top, which applies them to the view's arcs.
create_clock -name CK_ROOT -period 888.8 [get_ports ck_root]
create_clock -name TCK -period 10000 [get_ports tck]

# A clock defined on a test clock mux output stops every other clock there, so TCK gets a copy of its
# own at each divided clock's mux. Without it the CK_D2 and CK_D4 registers have no TCK arcs.
foreach divider {d2 d4} ratio {2 4} {
  set mux_output [get_pins u_clock_ctrl/u_${divider}_mux/u_ao/Y]
  create_generated_clock -name CK_[string toupper $divider] -add -master_clock CK_ROOT \
    -source [get_ports ck_root] -divide_by $ratio $mux_output
  create_generated_clock -name TCK_[string toupper $divider] -add -master_clock TCK \
    -source [get_ports tck] -divide_by 1 $mux_output
}
