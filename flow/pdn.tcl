# cal_tracker power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, mesh on M7 to M9 with the block pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Run each M7 strap under an M9 strap of its net, at M7's widest legal width
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts from M6 up, because pdngen's default arrays break the deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed the capture macros, which draw most of the block's current, from M5 straps at a quarter of the core
# pitch. These straps stay over the macros, because in the halo they took the M5 tracks of the pins' wires.
define_pdn_grid -name capture -macro -cells fakeregfile_128x64 -halo 0
add_pdn_stripe -grid capture -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid capture -layers {M4 M5}
add_pdn_connect -grid capture -layers {M5 M6}

# Join the state macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name state -macro -cells fakeram7_64x256 -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid state -layers {M4 M5}

pdngen

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
