set view $::env(VIEW)
set view_folder [file dirname $::env(VIEW_DB)]

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set view_cell [$block getName]

# ABSTRACT
# Every layer that the level uses is blocked whole, so the level above crosses it only on
# higher layers (the top over a shard on M7) and never runs a wire beside one of its own.
if {$view eq "lef"} {
  if {[info exists ::env(VIEW_BUMPS)]} {
    # SUPPLY PINS AT THE BUMPS
    # The chip reaches the supply only through the bumps, so the rail and strap ends that
    # the grid left at the die edge are dropped as pins. Each bump gets a pin where the M9
    # strap of its net runs under its 16 um pad.
    set micron [$block getDbUnitsPerMicron]
    set half_pad [expr {8 * $micron}]
    set m9 [[[ord::get_db] getTech] findLayer M9]
    foreach net {VDD VSS} {
      set straps($net) {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set bterm [$block findBTerm $net]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }

    set file [open $::env(VIEW_BUMPS)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne "x_um,y_um,net"} {
      utl::error FLW 40 "level_views: $::env(VIEW_BUMPS) does not start with x_um,y_um,net"
    }
    set pins 0
    foreach line [lrange $lines 1 end] {
      if {![regexp {^([-0-9.]+),([-0-9.]+),(VDD|VSS)$} $line -> x y net]} {
        utl::error FLW 41 "level_views: cannot read the bump line '$line'"
      }
      set x [expr {round($x * $micron)}]
      set y [expr {round($y * $micron)}]
      set landed 0
      foreach strap $straps($net) {
        lassign $strap x0 y0 x1 y1
        set x0 [expr {max($x0, $x - $half_pad)}]
        set x1 [expr {min($x1, $x + $half_pad)}]
        set y0 [expr {max($y0, $y - $half_pad)}]
        set y1 [expr {min($y1, $y + $half_pad)}]
        if {$x0 < $x1 && $y0 < $y1} {
          set bpin [odb::dbBPin_create [$block findBTerm $net]]
          odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
          $bpin setPlacementStatus FIRM
          set landed 1
          incr pins
        }
      }
      if {!$landed} {
        utl::error FLW 42 "level_views: no $net M9 strap under the bump at $line"
      }
    }
    puts "level_views: $pins M9 supply pins at [expr {[llength $lines] - 1}] bumps"
  }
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
# A placed database has no extracted parasitics, so its wires are estimated from the
# placement and the library is named as an estimate.
set view_library ${view_cell}_$view
if {$::env(VIEW_SPEF) eq ""} {
  source $::env(SETRC)
  estimate_parasitics -placement
  append view_library _estimate
} else {
  read_spef $::env(VIEW_SPEF)
}

# CONSTRAINTS OF ONE MODE
# The hand-off SDC is written with every choice of the mode made and every port budget
# taken against the register that the tree put nearest the mean arrival, so that it reads
# without the flow's environment.
if {$view in {func shift}} {
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(SDC_MODE) $view
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $view_folder/${view_cell}_$view.sdc
  exit
}

# MODEL CONSTRAINTS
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
write_timing_model -library_name $view_library -cell_name $view_cell $view_folder/${view_cell}_$view.lib
