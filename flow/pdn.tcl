# Power grid: M1/M2 rails, M5/M6 straps, M7 joining straps, M8/M9 supply straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The SoC feeds each rail at its bumps only, over every second M9 strap of the rail
# and 50 um apart along it, so most of the drop lies in spreading the current on
# M9 to M6. M8 and M9 are at their widest (2 um) and M8 at twice the M9 density,
# while M9 keeps the 21.6 um pitch that the bumps follow. M7 may be no wider than
# 0.544 um (its width table, and 640 nm in the deck), so it is made denser instead,
# and takes over a quarter of its tracks. M6 takes a seventh of its own, at the
# widest width of its table (0.544 um) with the strap centres of the earlier
# 0.576 um straps, which the technology LEF does not list.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 3.016
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 3
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 21.6 -offset 4

# The default via arrays between M6 and M7 and between M8 and M9 break the via
# spacing rules of the kit, so these connections get an explicit cut pitch.
# The deck marks every V5 and V7 cut that does not reach the end of its M6 or M8
# strap, which is every cut of a strap crossing, so these arrays keep only the
# rows that the drop needs: two of V5 and four of V7 (of eight and 26).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -max_rows 2
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The memories bring their supply on M4 bars, which M5 straps over each macro
# pick up and hand to the core grid's M6. Their V5 arrays keep four rows of eight,
# since the macros draw most of the tile's current through them.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
    -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -max_rows 4

pdngen
