source flow/common.tcl

read_lef_files
read_liberty_files
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints

write_stage_report 1_synth
write_db $build/1_2_synth.odb
