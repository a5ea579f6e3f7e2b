source flow/libs.tcl
read_db $out/final.odb

write_abstract_lef -bloat_occupied_layers $out/views/sld_decoder.abstract.lef

# the supply pins are the met5 straps, which the bloated met5 obstruction would cover, so on met5 the obstruction
# is cut to the bands between the straps, held 1.6 um off them, and the top's straps can land on the block's
set handle [open $out/views/sld_decoder.abstract.lef]
set lines [split [read $handle] "\n"]
close $handle
set straps {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^  PIN } $line]} {
    set section pin
  } elseif {[regexp {^  OBS} $line]} {
    set section OBS
  } elseif {$section eq "pin" && [regexp {USE (POWER|GROUND) ;} $line]} {
    set section supply
  }
  regexp {LAYER (\S+) ;} $line -> layer
  if {$section eq "supply" && $layer eq "met5" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    lappend straps [list $y0 $y1]
  }
}
if {![llength $straps]} {
  puts "abstract: no met5 supply straps found"
  exit 1
}
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set die_x1 [expr {[$box xMax] / double($dbu)}]
set die_y1 [expr {[$box yMax] / double($dbu)}]
set bands {}
set bottom 0.0
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap y0 y1
  if {$y0 - 1.6 > $bottom} {
    lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $die_x1 [expr {$y0 - 1.6}]]
  }
  set bottom [expr {$y1 + 1.6}]
}
if {$bottom < $die_y1} {
  lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $die_x1 $die_y1]
}
set output {}
set section ""
set skip 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set section OBS
  }
  if {$section eq "OBS" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer eq "met5"}]
    lappend output $line
    if {$skip} {
      lappend output {*}$bands
    }
    continue
  }
  if {$skip && [regexp {^\s+RECT} $line]} continue
  lappend output $line
}
set handle [open $out/views/sld_decoder.lef w]
puts -nonewline $handle [join $output "\n"]
close $handle
file delete $out/views/sld_decoder.abstract.lef
puts "abstract: [llength $straps] met5 supply straps, met5 obstruction cut to [llength $bands] bands"
