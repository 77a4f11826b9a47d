# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails and M5 straps in the top's own rows, as in the partition; M6 and M7 straps over
# everything; an M8 and M9 mesh under the supply bumps, whose M9 is the top's supply pin layer.
# M7 to M9 are sized for the top's 2% share of the static drop with bumps of each supply 43.2 um
# apart, since their sheet resistance is no lower than that of the layers below. The M8 and M9
# straps are the widest that the layers take, because straps of 1.8 um every 6.48 um left the
# middle macros of the row, at 3 mW each, 2.3% down.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get a wider cut pitch, because the default arrays break the cut spacing of V6 to V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M6 straps land on their M5 supply pins. The core's M5 straps stop half a micron
# short of the partitions, the rows' margin, because the bus and PCS pins fill their north and south
# edges on M5 at two tracks' pitch, and a strap ending beside them leaves their wires no room.
define_pdn_grid -name partitions -macro -cells $::env(PORT_MODULE) -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid partitions -layers {M5 M6}

# buffer macros: M5 straps across their M4 rails, under the M6 straps
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
