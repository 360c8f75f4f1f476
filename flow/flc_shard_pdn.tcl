# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the shard's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 STRAPS
# Strap centres lie on M3 tracks (0.297 um is the ninth, the pitch is 90 tracks), and the VSS
# and VDD centres of a pair are six tracks apart. The M2 to M5 stack lands on a 90 nm M3 pad
# centred on its strap, which keeps the 18 nm M3 spacing to the wires two tracks away only
# when centred on a track. At 3 nm off the track the VSS pads kept 15 nm, and two router
# patches broke spacing there (run S10).
set strap_width 0.12
set strap_spacing 0.096
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch 3.24 -offset 0.297

# ROW END STRAPS
# Beside an SRAM halo a row ended up to 3 um past its last strap, and its rails were fed from
# that side alone. Leaf clock buffers placed at those row ends dropped 3.2 mV (0.46%), two
# thirds of it along the 18 nm rails (run S10). So a pair is added just inside every row end
# that is not at the core edge, its outer strap 0.1 um from the end. Where such a pair would
# overlap a regular strap, pdngen leaves it out, and the regular pair is as close to the end.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridPatternX 0] m3_origin - m3_step
set half_width [expr {round($strap_width / 2 * $micron)}]
set pair_span [expr {round(($strap_width + $strap_spacing) * $micron)}]
set inset [expr {round(0.1 * $micron)}]
set centres {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    set lowest [expr {[$box xMin] + $inset + $half_width}]
    lappend centres [expr {$m3_origin + ($lowest - $m3_origin + $m3_step - 1) / $m3_step * $m3_step}]
  }
  if {[$box xMax] < [$core xMax]} {
    set highest [expr {[$box xMax] - $inset - $half_width - $pair_span}]
    lappend centres [expr {$m3_origin + ($highest - $m3_origin) / $m3_step * $m3_step}]
  }
}
foreach centre [lsort -unique -integer $centres] {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {[$core dx] / double($micron)}] -offset [expr {($centre - [$core xMin]) / double($micron)}]
}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, joined by the core M5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
