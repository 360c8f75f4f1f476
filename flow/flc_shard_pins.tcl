set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

# CLOCK
# The clock enters at the centre of the spine edge, on an M5 track.
set centre [expr {0.012 + 0.048 * round(($width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} -force_to_die_boundary

# KEY HALVES
set low {}
set high {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend low "req_key\[$bit\]"
  lappend high "req_key\[[expr {$bit + 64}]\]"
}
set_io_pin_constraint -region bottom:1-[expr {$centre - 12}] -pin_names $low -group -order
set_io_pin_constraint -region bottom:[expr {$centre + 12}]-[expr {$width - 1}] -pin_names $high -group -order

# CONTROL, RESPONSE AND SCAN
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match req_key* $name] && $name ne "clk" && [$bterm getSigType] eq "SIGNAL"} {
    lappend control $name
  }
}
set_io_pin_constraint -region bottom:[expr {$centre - 12}]-[expr {$centre + 12}] -pin_names $control

place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude left:* -exclude right:* -min_distance 0.096
