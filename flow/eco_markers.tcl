read_db $::env(MARKER_DB)
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ROUTER'S CHECK
# The check writes its report only when it finds a marker.
file delete -force $::env(MARKER_REPORT)
drt::check_drc -output_file $::env(MARKER_REPORT)
if {![file exists $::env(MARKER_REPORT)]} {
  close [open $::env(MARKER_REPORT) w]
}
puts "eco_markers: checked $::env(MARKER_DB)"
