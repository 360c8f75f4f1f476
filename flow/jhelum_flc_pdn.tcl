# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# POWER LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops any drop analysis (PSM-0021).
# These are the extraction rules' values. The capacitance is M7's, because no signal
# runs on these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# BUMP COLUMNS
# Bumps stand on a 50 um grid centred on the die, as many as fit with a 16 um pad.
# Every column gets a VDD strap 3 um west of its centre and a VSS strap 3 um east,
# both under the pad, so that each bump of the checkerboard lands on a strap of its net.
set bump_pitch 50.0
set bump_pad 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set core_west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_width 2.0
set m9_offset [expr {$first_column - 3 - $core_west}]

# CORE GRID
# M1 and M2 rails, M5 and M6 straps in the spine and channels, M7 straps over everything
# and the M8 and M9 mesh. The shards block M1 to M6, so only M7 and above cross them.
# Every layer gives VDD and VSS the same width and pitch. The two nets stand as a close
# pair on M5, M6 and M9 and half a pitch apart on M7 and M8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A VDD and VSS pair of M5 straps repeats every 2.7 um. At 5.4 um the IR study read 2.7%
# to 2.9% at the result buffer's clock buffers (run T4), with the top cells at an assumed
# activity of one transition in two cycles. Spine signals run mostly on M4 and M6, so M5
# has room.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {6 - $m9_width}] \
  -pitch $bump_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays are denser than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SHARD PINS
# The shard supply pins are its M6 straps, joined to the M7 straps that cross them. The
# halo keeps the spine's straps and rails 1.08 um off the shard edges, inside the placement
# halo. Where an M5 strap ran up to the edge beside a shard pin, the pin's wire north had
# no room, and the router left nine spacing markers against VDD (run T4).
define_pdn_grid -name shard -macro -cells flc_shard -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch 0.078

pdngen
