source scripts/clock_session.tcl

set database [env_or CHECK_DB build/sld_decoder/final.odb]
set csv_file [env_or CHECK_MAP build/checks/clock_map.csv]
source flow/libs.tcl
read_db $database
set block [ord::get_db_block]

# the trunk of each clock from its port down to the branches, the branches' own trees left out
set handle [open $csv_file w]
puts $handle "clock,kind,x1,y1,x2,y2"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "none,macro,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
}
set box [$block getDieArea]
puts $handle "none,die,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
foreach port {clk ring_clk} {
  set front [list [[$block findBTerm $port] getNet]]
  set wires 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set box [[$block findBTerm $port] getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$driver getAvgXY] found x0 y0
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set name [$inst getName]
        lassign [$load getAvgXY] found x1 y1
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          set kind macro_pin
        } elseif {[regexp {^clock_(trunk|ring)_} $name]} {
          set kind trunk
        } elseif {[regexp {^clock_(tap|read|delay)} $name] || [regexp {sdlclkp} $master]} {
          set kind branch
        } else {
          continue
        }
        puts $handle "$port,$kind,$x0,$y0,$x1,$y1"
        incr wires
        if {$kind in {trunk branch} && ![regexp {sdlclkp} $master] && ![regexp {registers} $name]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  puts "clock_map: $port $wires connections"
}
close $handle
