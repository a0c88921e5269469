# Hand-off abstract

source [file join [file dirname [info script]] open.tcl]
puts "views: $level abstract"
open_final_database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Give every supply strap on the supply layers a pin
# pdngen makes pins only on the layer that its core grid names, so the top's M8 straps over the partitions get
# theirs here, without the small patches that pdngen leaves beside its vias. The database on disk is left as it
# is.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$net eq "NULL" || $term eq "NULL"} {
    error "views: $level has no $name port"
  }
  set pinned {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict incr pinned [[$box getTechLayer] getName]
    }
  }
  foreach layer_name $::env(VIEW_SUPPLY_LAYERS) {
    if {[dict exists $pinned $layer_name]} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    set added 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr added
      }
    }
    dict set pinned $layer_name $added
  }
  foreach layer_name $::env(VIEW_SUPPLY_LAYERS) {
    set count [dict get $pinned $layer_name]
    if {$count == 0} {
      error "views: $name has no strap on $layer_name"
    }
    puts "views: $name pins on $layer_name: $count"
  }
}

# Write the abstract with every used layer blocked over the whole outline
set lef_file [file join $view_dir $level.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

# Check that every port has its pin
set lef_in [open $lef_file]
set lef_text [read $lef_in]
close $lef_in
set missing {}
foreach term [$block getBTerms] {
  if {[string first "\n  PIN [$term getName]\n" $lef_text] < 0} {
    lappend missing [$term getName]
  }
}
if {[llength $missing] > 0} {
  error "views: [llength $missing] ports have no pin in $lef_file, first [lindex $missing 0]"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "views: wrote %s, %.3f x %.3f um, %d pins" $lef_file \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [llength [$block getBTerms]]]
