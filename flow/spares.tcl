source flow/libs.tcl
read_db $out/final.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# spare list and cluster centres
set list [open $out/spares.csv w]
puts $list "instance,cell,x_um,y_um,cluster,use"
set cells [open $out/spare_cells.csv w]
puts $cells "name,master,x1,y1,x2,y2,group"
set clusters {}
set counts {}
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  lassign $inst name inst
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set group logic
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match *tapvpwrvgnd* $master]} {
    continue
  }
  if {[regexp {^(spare[0-9]+|spare_out)_} $name all cluster]} {
    lassign [centre $inst] x y
    # a spare is free while its inputs are on its cluster's tie net
    set use free
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match spare*_tie_lo [[$iterm getNet] getName]]} {
        set use used
      }
    }
    if {[string match *_tie $name]} {
      set use tie
    }
    puts $list [format "%s,%s,%.2f,%.2f,%s,%s" $name [string map {sky130_fd_sc_hd__ ""} $master] $x $y $cluster $use]
    dict lappend clusters $cluster [list $x $y]
    dict incr counts [string map {sky130_fd_sc_hd__ ""} $master]
    dict incr counts $use
    set group [expr {$use eq "used" ? "used" : ($master eq "sky130_fd_sc_hd__diode_2" ? "diode" : "spare")}]
  }
  puts $cells [format "%s,%s,%d,%d,%d,%d,%s" $name $master [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
}
close $list
close $cells
set centres {}
dict for {cluster points} $clusters {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend centres $cluster [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
puts [format "spares: %d clusters, %d instances" [dict size $clusters] [llength [concat {*}[dict values $clusters]]]]
puts "spares: [lsort -stride 2 -index 0 $counts]"

# farthest standard cell from a cluster, along the routing directions
set worst 0.0
set worst_name ""
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match *tapvpwrvgnd* [$master getName]]
      || [string match spare* [$inst getName]]} continue
  incr placed
  lassign [centre $inst] x y
  set nearest 1e30
  foreach {cluster cx cy} $centres {
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set farthest [$block findInst $worst_name]
lassign [centre $farthest] x y
puts [format "spares: %d other cells, farthest %.0f um from a cluster (%s, %s at %.0f, %.0f)" $placed $worst $worst_name \
  [[$farthest getMaster] getName] $x $y]

# decap
# gate-oxide capacitance of each cell's two devices, from the typical model's 4.148 nm oxide (8.32 fF/um2); the
# devices' widths are 0.87 and 0.55 um, their length grows with the cell
set lengths {decap_3 0.59 decap_4 1.05 decap_6 1.97 decap_8 2.89 decap_12 4.73}
set oxide [expr {3.9 * 8.854e-3 / 4.148e-3}]
set decaps {}
foreach inst [$block getInsts] {
  set master [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
  if {[dict exists $lengths $master]} {
    dict incr decaps $master
  }
}
set total 0
set capacitance 0.0
dict for {master count} $decaps {
  set cell [expr {$oxide * (0.87 + 0.55) * [dict get $lengths $master]}]
  puts [format "decap: %s %d cells, %.1f fF each" $master $count $cell]
  incr total $count
  set capacitance [expr {$capacitance + $count * $cell}]
}
puts [format "decap: %d cells, %.1f nF between VPWR and VGND (estimate)" $total [expr {$capacitance / 1e6}]]
