# Every signal pin takes the layer, shape and place of a pin table, so that the block keeps the pins of the
# layout that the table was written from.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table [open $::env(PIN_TABLE)]
set placed 0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 x y status
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "pin table: no port $name or layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  # The database calls a DEF pin that is FIXED firm.
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  incr placed
}
close $table

# A port that the table leaves out would keep the place that the floorplan gave it.
set ports [llength [lmap bterm [$block getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
if {$placed != $ports} {
  error "pin table: $placed pins placed, the block has $ports signal ports"
}
puts "PINS $placed signal pins from [file tail $::env(PIN_TABLE)]"
