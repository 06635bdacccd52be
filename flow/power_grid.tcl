# Mythen-GDC power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with rails on M1 and M2 and straps on M5 to M7
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0

# bump straps on M8 and M9
# Bumps sit at 25 + 50i um from the die origin. A pair of straps runs under every row and
# column of them, VDD 6 um west or south of the bump centre and VSS 6 um east or north, so
# that each bump of the checkerboard lands on a strap of its own net. Offsets count from
# the core origin to the first strap's centre.
set bump_offset [expr {$::env(BUMP_PITCH) / 2.0 - 6.0 - $::env(CORE_MARGIN)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.4 -pitch $::env(BUMP_PITCH) -offset $bump_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.4 -pitch $::env(BUMP_PITCH) -offset $bump_offset -starts_with POWER

# vias, with the cut pitches that the via spacing rules need above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids, with M5 straps of their own across each macro's M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) 0.54]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
