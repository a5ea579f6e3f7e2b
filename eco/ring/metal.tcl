source flow/libs.tcl
load_lefs
read_def $::env(ECO_BASE)/final.def
set block [ord::get_db_block]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$} [master_of $inst]]
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "metal: [$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the net above a buffer chain
proc source_net {net} {
  while {[is_buffer [driver $net]]} {
    set net [[[driver $net] findITerm A] getNet]
  }
  return $net
}

# nets of a buffer tree, from its source net down, each with its number of buffers from the source
proc tree_nets {net {depth 0}} {
  set nets [list $net $depth]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $nets
}

# a spare gate is free while its inputs stay on its cluster's tie net and its output drives nothing
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare*_tie_lo [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# the change is made again only up to met3, so a net that it routes again must have no wire above
proc routed_above_met3 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        set layer [expr {$via eq "NULL" ? [[$item getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$item getTechLayer]
      }
      if {[$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer met3] getRoutingLevel]} {
        return 1
      }
    }
  }
  return 0
}

proc nearest {insts point} {
  set choice {}
  foreach inst $insts {
    set gap [distance $point [location $inst]]
    if {$choice eq {} || $gap < $best} {
      set choice $inst
      set best $gap
    }
  }
  return $choice
}

# ring-side synchronizers of pixel-side levels
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.(u_acknowledge_sync|u_reload_sync|g_status_sync\\\[\d+\\\]\.u_sync|g_count_sync\\\[\d+\\\]\.u_sync)\.(first_stage|q)} \
         [$inst getName]]} {
    lappend synchronizers $inst
  }
}
if {[llength $synchronizers] != 26} {
  error "metal: [llength $synchronizers] ring-side synchronizer registers, not 26"
}

# synchronized ring reset, from the request register's reset pin
set request [$block findInst {u_ring.request$_DFFE_PN0P_}]
if {$request eq "NULL"} {
  error "metal: no request register in the base layout"
}
set reset_root [source_net [[$request findITerm RESET_B] getNet]]
set reset_depths [tree_nets $reset_root]
set reset_nets [dict keys $reset_depths]
puts "metal: ring reset [$reset_root getName] from [[driver $reset_root] getName] ([master_of [driver $reset_root]]),\
  [llength $reset_nets] nets"
foreach inst $synchronizers {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net ni $reset_nets} {
    error "metal: [$inst getName] is not on the ring reset tree"
  }
}

# write enable, at the gate that drives the shadow's clock gates and the request's next state
set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_ring.clock_gate_1.u_cell*} [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "metal: no clock gate of the shadow in the base layout"
}
set enable {}
foreach gate $gates {
  set net [source_net [[$gate findITerm GATE] getNet]]
  if {$enable ne {} && $net ne $enable} {
    error "metal: the shadow's clock gates have two enables, [$enable getName] and [$net getName]"
  }
  set enable $net
}
set enable_gate [driver $enable]
if {![regexp {__nor4_\d+$} [master_of $enable_gate]]} {
  error "metal: the write enable [$enable getName] is driven by [master_of $enable_gate], not a nor4"
}
puts "metal: write enable [$enable getName] from [$enable_gate getName] ([master_of $enable_gate]), [llength $gates] clock gates"

# the enable is the NOR of request, acknowledge, reload and the inverted write command, and only the last comes
# from logic rather than a register
set command_pin {}
foreach pin {A B C D} {
  set source [driver [source_net [[$enable_gate findITerm $pin] getNet]]]
  if {![[$source getMaster] isSequential]} {
    if {$command_pin ne {}} {
      error "metal: [$enable_gate getName] has two inputs from logic, $command_pin and $pin"
    }
    set command_pin $pin
  }
}
if {$command_pin eq {}} {
  error "metal: [$enable_gate getName] has no input from logic"
}
set command [[$enable_gate findITerm $command_pin] getNet]
puts "metal: inverted write command [$command getName] on [$enable_gate getName]/$command_pin"

# free spare inverters and OR gates by cluster, and cluster ties
set free {inv {} or2 {}}
set ties {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare[0-9]+|spare_out)_} [$inst getName] -> cluster]} continue
  if {[regexp {__(inv|or2)_\d+$} [master_of $inst] -> kind] && [free_spare $inst]} {
    dict set free $kind $cluster $inst
  }
  if {[string match *_tie [$inst getName]] && [[$inst findITerm HI] getNet] eq "NULL"} {
    lappend ties $inst
  }
}
puts "metal: [dict size [dict get $free inv]] clusters with a free spare inverter, [dict size [dict get $free or2]] with a free\
  spare OR gate, [llength $ties] ties with a free HI output"

set changed {}
set report [open $out/metal.txt w]
puts $report "change spare cell x_um y_um input_a input_b output loads"

# the inverted write command ORed with the inverted synchronized ring reset, in the nearest cluster that has both gates
set inverter {}
dict for {cluster candidate} [dict get $free inv] {
  if {![dict exists $free or2 $cluster]} continue
  set gap [distance [location $candidate] [location $enable_gate]]
  if {$inverter eq {} || $gap < $closest_cluster} {
    set inverter $candidate
    set gate [dict get $free or2 $cluster]
    set closest_cluster $gap
  }
}
if {$inverter eq {}} {
  error "metal: no cluster with a free spare inverter and OR gate"
}
# the blocking input must rise before the reset clears the request, so the inverter takes the shallowest net of the
# reset tree that has a pin within a short branch of it and no wire above met3
set reset_tap {}
dict for {net depth} $reset_depths {
  set gap [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {distance [location $inverter] [location [$iterm getInst]]}]]
  if {$gap > 120000 || [routed_above_met3 $net]} continue
  if {$reset_tap eq {} || $depth < $tap_depth || ($depth == $tap_depth && $gap < $closest)} {
    set reset_tap $net
    set tap_depth $depth
    set closest $gap
  }
}
if {$reset_tap eq {}} {
  error "metal: no net of the ring reset tree within 120 um of [$inverter getName]"
}
puts [format "metal: reset tap %s, %d buffers below the reset's source, a pin %.1f um from %s" [$reset_tap getName] $tap_depth \
  [expr {$closest / 1000.0}] [$inverter getName]]
set spare_tie [[$inverter findITerm A] getNet]
set reset_high [odb::dbNet_create $block eco_ring_reset]
set command_reset [odb::dbNet_create $block eco_write_blocked]
foreach {inst pin net} [list $inverter A $reset_tap $inverter Y $reset_high $gate A $command $gate B $reset_high \
                          $gate X $command_reset] {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
    odb::dbNet_destroy [$iterm getNet]
  } elseif {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
[$enable_gate findITerm $command_pin] disconnect
[$enable_gate findITerm $command_pin] connect $command_reset
foreach inst [list $inverter $gate] {
  lassign [$inst getLocation] x y
  puts [format "metal: spare %s (%s) at (%.2f, %.2f), %.1f um from %s" [$inst getName] [master_of $inst] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[distance [location $inst] [location $enable_gate]] / 1000.0}] \
    [$enable_gate getName]]
}
puts "metal: [$enable_gate getName]/$command_pin now on [$command_reset getName] = [$command getName] | ~[$reset_tap getName]"
lassign [$inverter getLocation] x y
puts $report [format "reset_inverter %s %s %.2f %.2f %s - %s 1" [$inverter getName] [master_of $inverter] [expr {$x / 1000.0}] \
  [expr {$y / 1000.0}] [$reset_tap getName] [$reset_high getName]]
lassign [$gate getLocation] x y
puts $report [format "write_enable %s %s %.2f %.2f %s %s %s 1" [$gate getName] [master_of $gate] [expr {$x / 1000.0}] \
  [expr {$y / 1000.0}] [$command getName] [$reset_high getName] [$command_reset getName]]
lappend changed $command $reset_tap $reset_high $command_reset $spare_tie

# the synchronizers' reset pins tied inactive
set tie [nearest $ties [centroid $synchronizers]]
if {$tie eq {}} {
  error "metal: no cluster tie with a free HI output"
}
set high [odb::dbNet_create $block eco_synchronizer_release]
[$tie findITerm HI] connect $high
foreach inst $synchronizers {
  set iterm [$inst findITerm RESET_B]
  lappend changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $high
}
lassign [$tie getLocation] x y
puts [format "metal: %d synchronizer resets tied to %s/HI at (%.2f, %.2f), %.1f um from their centre" [llength $synchronizers] \
  [$tie getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[distance [location $tie] [centroid $synchronizers]] / 1000.0}]]
puts $report [format "synchronizer_reset %s %s %.2f %.2f - - %s %d" [$tie getName] [master_of $tie] [expr {$x / 1000.0}] \
  [expr {$y / 1000.0}] [$high getName] [llength $synchronizers]]
lappend changed $high
close $report

# the changed nets lose their wires and are routed again with every other wire held
set names [lsort -unique [lmap net $changed {$net getName}]]
set channel [open $out/changed_nets.txt w]
foreach name $names {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts "metal: changed net $name, $pins pins"
  if {[routed_above_met3 $net]} {
    error "metal: $name has wires above met3, which the change does not make again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
puts "metal: [llength $names] nets to route again"
write_def $out/patched.def
