# ECO WIRING BY LAYER
# Wire length and via count by layer of every signal net with a pin on a
# cell that the ECO stages added, resized or moved, on the ECO's database
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set cells {}
foreach file $::env(ECO_CELLS) {
  if {![file exists $file]} {
    puts "FAIL eco_layers: no cell list $file"
    exit 1
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] eq "changed"} {
      lappend cells [lindex $line 1]
    }
  }
  close $channel
}

set nets [dict create]
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

set length [dict create]
set vias [dict create]
set unrouted 0
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
      if {[$shape isVia]} {
        dict incr vias $layer
      } else {
        set run [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        set sum [expr {[dict exists $length $layer] ? [dict get $length $layer] : 0.0}]
        dict set length $layer [expr {$sum + $run}]
      }
    }
  }
}

puts "ECO nets: [dict size $nets] on [llength $cells] added, resized or moved cells, $unrouted without wires"
foreach layer [lsort [dict keys $length]] {
  puts [format "layer %-4s %9.1f um" $layer [dict get $length $layer]]
}
foreach layer [lsort [dict keys $vias]] {
  puts [format "vias  %-4s %6d" $layer [dict get $vias $layer]]
}
if {$unrouted > 0} {
  puts "FAIL eco_layers: $unrouted nets without wires"
  exit 1
}
puts "PASS eco_layers"
