add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, thin M5 straps over everything (they also cross the
# macros' M4 supply bars), and the main mesh on M8 and M9. Signals keep M1 to
# M7 with the M5 straps costing about one track in eighteen.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset $::env(GRID_M5_OFFSET)
# VDD and VSS alternate on M8 at half the pitch. A denser M8 shortens the
# runs of the thin M5 straps to their next via stack, which carry most of a
# macro's drop, and M8 can be no wider than 2 um.
set m8_pitch $::env(GRID_M8_PITCH)
set m8_spacing [format %.3f [expr {$m8_pitch / 2 - 1.6}]]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $m8_spacing -pitch $m8_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The via stacks up to M8 and from M8 to M9 need a wider cut pitch than the
# generator picks: V6 and V7 want 0.046 um between cuts and V8 0.057. The
# M6 pad of each stack must stay under the 0.64 um that M6 allows across its
# direction, where the full 1.6 um of an M8 strap would break it. Seven rows
# at 0.08 um span 0.53 um. Four rows at 0.114 um passed the deck too, but
# raised the static drop from 1.88% to 2.94% on VSS.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The core straps pass over the macros; this grid only drops the vias from
# the M5 straps onto each macro's M4 supply bars.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
