source flow/common.tcl

load_stage $build/2_3_macros.odb

# ROWS AND TAPS
# Rows shorter than 14 um beside a macro would get no tap, so they are removed.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# PINS
source $::env(PIN_SCRIPT)

# POWER GRID
source $::env(PDN_SCRIPT)
check_supplies -floorplanning

write_stage_report 2_floorplan
write_db $build/2_4_grid.odb
