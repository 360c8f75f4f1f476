set view $::env(VIEW)
set view_folder [file dirname $::env(VIEW_DB)]

read_db $::env(VIEW_DB)
set view_cell [[ord::get_db_block] getName]

# ABSTRACT
# Every layer that the level uses is blocked whole, so the top routes over a shard on M7
# and above only, as the floorplan plans, and no top wire runs beside a shard's own.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_folder/$view_cell.lef
  exit
}

# LIBRARIES OF ONE CORNER
# Each corner gets a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output.
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The driving cell is left out, because write_timing_model would add its delay to every arc.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc $view_folder/${view_cell}_$view.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
# The SDC runs in this scope, and the top's sets name and mode, so the names here differ.
set ::clock_tree_built 1
read_sdc $sdc

# TIMING MODEL
write_timing_model -library_name ${view_cell}_$view -cell_name $view_cell $view_folder/${view_cell}_$view.lib
