set view $::env(VIEW)
set folder [file dirname $::env(SHARD_DB)]

read_db $::env(SHARD_DB)

# ABSTRACT
# The shard is not routed yet, so every layer that it uses is blocked whole.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $folder/flc_shard.lef
  exit
}

# LIBRARIES OF ONE CORNER
# Each corner gets a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output.
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# CONSTRAINTS
# The driving cell is left out, because write_timing_model would add its delay to every arc.
set file [open $::env(SHARD_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc $folder/flc_shard_$view.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
read_sdc $sdc
source $::env(SETRC)

# TIMING MODEL
estimate_parasitics -placement
write_timing_model -library_name flc_shard_$view -cell_name flc_shard $folder/flc_shard_$view.lib
