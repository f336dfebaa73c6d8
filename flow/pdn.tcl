# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh that forms the block's supply
# pins. M8 and M9 carry only power, so their straps are as wide as the deck allows, 2 um, at the
# 1 um spacing that wide metal needs; each net then covers a third of both layers.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Join M1 to M5 through the M2 rails. A rail via whose M2 ends with the cut breaks the V1
# corner spacing to signal vias on the next track; along an M2 rail every cut has its end cap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally, so the mesh takes stacked vias from the M5 straps. The stock via
# arrays break the V6 and V7 cut spacing, and V8 needs a wider pitch still. Six rows of cuts keep the
# M6 landings of the stack under the 640 nm that M6 may be wide, and off a multiple of its minimum width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps at half the core pitch over each macro, 216 nm wide so that every crossing
# with an M4 supply pin takes the kit's wide power via of two bar cuts, joined to the core grid's M6
# and, by stacks as in the core grid, to M8. Three columns of cuts would leave M7 landings 192 nm
# wide, an even multiple of the 32 nm minimum that M7 may not be, so the stacks take two.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08 -max_rows 6 -max_columns 2

pdngen
