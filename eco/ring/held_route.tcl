source compact/derive.tcl

# release 3.1's held route: release 2.0's, with one step more where the router leaves a violation between a changed
# net and a held wire, which it cannot mend since the held wire is fixed metal. On release 3.0's layout of run 80 the
# ring change's route left a met1 spacing violation between the spare cluster's tie net, routed again, and a held
# signal net that passes beside the tie cell, through 64 iterations. Each held signal net that the router's report
# names, with no wire above met3, then goes to $out/freed_nets.txt and the session stops; the make recipe runs it again
# (three sessions at most), and each session routes the nets of that file from their pins with the changed nets. The
# nets routed go to $out/routed_nets.txt, from which the splice takes them. A held net made ordinary again inside the
# session was not routable: its guides from a second global route did not cover its pins (DRT-0215 and DRT-0218, run
# 80). Release 2.1's route left no violation and runs eco/held_route.tcl as it is
run_derived eco/held_route.tcl {
  {^# rect patches and wire statements of the held nets} {# nets freed by an earlier session, routed with the changed nets
set freed {}
if {[file exists $out/freed_nets.txt]} {
  set channel [open $out/freed_nets.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net in $changed} {
      error "held_route: freed net $name is not in the patched layout or is a changed net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
    lappend freed $name
  }
  close $channel
  puts "held_route: [llength $freed] held nets freed by an earlier session: $freed"
}

# rect patches and wire statements of the held nets}
  {^# every changed net with two pins or more must now have a wire} {# the nets that the router's report names
proc report_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  if {[string trim $text] ne "" && ![llength $names]} {
    error "held_route: $file names no net"
  }
  return $names
}
# whether a held net has a special box above met3
proc above_met3 {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [[$::tech findLayer met3] getRoutingLevel]} {
        return 1
      }
    }
  }
  return 0
}
if {[file size $out/held_route_drc.rpt] > 0} {
  set free {}
  foreach name [report_nets $out/held_route_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held_route: $out/held_route_drc.rpt names $name, which the layout does not have"
    }
    if {$net in $changed} continue
    if {[$net getSigType] ne "SIGNAL" || ![$net isSpecial] || [above_met3 $net]} {
      puts "held_route: held net $name, named in the router's report, is left held"
      continue
    }
    lappend free $name
  }
  if {[llength $free]} {
    set channel [open $out/freed_nets.txt w]
    puts $channel [join [concat $freed $free] "\n"]
    close $channel
    error "held_route: held nets $free, named in the router's report, go to $out/freed_nets.txt for the next session"
  }
}
# every changed net with two pins or more must now have a wire}
  {^write_def $out/routed.def} {set channel [open $out/routed_nets.txt w]
puts $channel [join [lmap net $changed {$net getName}] "\n"]
close $channel
write_def $out/routed.def}
}
