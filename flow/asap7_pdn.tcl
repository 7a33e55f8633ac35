# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 runs parallel to the rails, so the rails are fed only through the M9 via stacks. The M9 pitch is kept
# at 28.8 um, under the 35 um that the static drop allows with single-cut stacks.
# The four pairs are centred on the core: a pair spans 4.8 um, so the pairs span 3 x 28.8 + 4.8 = 91.2 um and
# leave (core width - 91.2) / 2 on each side, rounded down to the 0.54 um rail pitch. With the first pair at
# 7.2 um the rails east of the last one hung 19 to 22.5 um from their last stack, and sign-off's worst static
# drop (VSS 3.88%, run signoff-1) sat there.
set core_box [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core_box dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_offset [expr {floor(($core_width - 91.2) / 2.0 / 0.54) * 0.54}]
puts [format "PDN: M9 pairs from %.2f um, core width %.2f um" $strap_offset $core_width]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 28.8 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# Vias above M6 get a wider cut pitch, because pdngen's default arrays break the deck's V6 to V8 spacing.
# Each stack is two cuts wide. Spanning the full strap width, its pads on M3 to M8 closed every M3 track under
# the strap column, and detailed routing ended with 820 M3 shorts there; two cuts leave 0.14 um pads.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
pdngen

# M8 STRAPS
# VSS rails lie on the core edge and VDD rails 0.27 um above it, every 0.54 um. A 0.288 um strap clears the other
# net's stacks 0.27 um away.
source flow/rail_straps.tcl
add_rail_straps M8 0.288 21.6 5.67 6.48
