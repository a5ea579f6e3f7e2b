# signal slew at the macros' pins, mended on the routed database: the nets to route again
# the ECO's global route takes a few write-data nets from the band round their macro through the farther channel
# on met1 and met2, about 1,100 um where the pins lie 500 um apart (run 63: net14789, 0.224 pF, 0.82 ns of slew at
# din0[14] at ss, against the specification's 0.75 ns at the macro's pins); the driver is a buf_16 already, and the
# slew is the wire's resistance; the detailed router on the whole routed database did not get through such a change
# (run 64), so each signal net whose pin at a macro sees more than 0.62 ns, or at a cell more than 0.70 ns, on the
# extracted wires at ss loses its wire, and the layout goes out as DEF for release 2.0's held route
# (compact/held_route.tcl), in which every other net is fixed metal; the database's dont_touch marks, which DEF does
# not carry, are listed to be put back
source flow/libs.tcl
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc flow/sdc/sld_decoder_func.sdc
source flow/rc.tcl
read_spef $::env(SLEW_SPEF)
report_worst_slack -max
set block [ord::get_db_block]

set macro_threshold 0.62
set cell_threshold 0.70
set found {}
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew_nets: $name is not in the timing graph"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "slew_nets: no slew at $name"
    }
    if {$slew > ($macro ? $macro_threshold : $cell_threshold)} {
      puts [format "slew_nets: %s %.3f ns at ss, net %s" $name $slew [$net getName]]
      if {[$net getName] ni $found} {
        lappend found [$net getName]
      }
    }
  }
}
puts "slew_nets: [llength $found] nets over $macro_threshold ns at a macro pin or $cell_threshold ns at a cell pin at ss"

foreach name $found {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $out/changed_nets.txt w]
puts -nonewline $channel [join $found "\n"]
close $channel

set marks {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marks "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend marks "net [$net getName]"
  }
}
set channel [open $out/marks.txt w]
puts -nonewline $channel [join $marks "\n"]
close $channel
puts "slew_nets: [llength $marks] dont_touch marks listed"
write_def $out/patched.def
