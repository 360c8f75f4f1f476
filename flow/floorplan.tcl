source flow/common.tcl

load_stage $build/1_2_synth.odb

# CORE AND ROWS
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)
source $::env(TRACKS)

write_db $build/2_1_floorplan.odb
