# the clock nets below the trunk whose pins are all standard-cell pins: the nets from each clock port through buffers,
# inverters and clock gates down to the registers, without the port nets and the nets that reach a macro's clock pin;
# each goes to $file as a line of its name and the global-routing gcell (x1 y1 x2 y2, dbu) of each of its pins, since
# the router's guides mark a pin's gcell on li1 at only some pins; the count of nets is returned
proc gcell_span {lines value high} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      return [list $low $line]
    }
    set low $line
  }
  return [list $low $high]
}
proc write_clock_nets {block file} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "clock_nets: the block has no global-routing grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "clock_nets: the global-routing grid has [llength $xs] by [llength $ys] lines"
  }
  set front {}
  foreach port {clk ring_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "clock_nets: no net on port $port"
    }
    lappend front [$term getNet]
  }
  set seen {}
  set lines {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [$net getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set standard [expr {[llength [$net getBTerms]] == 0}]
      set cells {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          set standard 0
          continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set cell [concat [gcell_span $xs $x [$die xMax]] [gcell_span $ys $y [$die yMax]]]
        lassign $cell x1 x2 y1 y2
        set cell [list $x1 $y1 $x2 $y2]
        if {$cell ni $cells} {
          lappend cells $cell
        }
        if {![$iterm isInputSignal]} continue
        # the tree's cells pass the clock on; registers, and gates read as data, end it
        if {![regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp|clkdlybuf4s\d+)_\d+$} [$master getName]]} continue
        if {[string match *dlclkp* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
      if {$standard} {
        lappend lines "$name [concat {*}$cells]"
      }
    }
    set front $next
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return [llength $lines]
}
