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

proc is_inverter {inst} {
  return [regexp {__(clk)?inv_\d+$} [master_of $inst]]
}

proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "metal: [$net getName] has no driver"
  }
  return [$iterm getInst]
}

# the gates that a net reaches through buffers
proc leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[leaves [[$inst findITerm X] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name in the base layout"
  }
  return $net
}

# confidence registers by lane
set conf_registers {{} {}}
foreach inst [$block getInsts] {
  if {[regexp {^u_output\.dep_conf\\\[(\d+)\\\]} [$inst getName] -> bit]} {
    lset conf_registers [expr {$bit / 8}] end+1 $inst
  }
}

# free spare AND gates, with their tie nets
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]] || ![regexp {__and2_\d+$} [master_of $inst]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  set tied 1
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![regexp {__conb_1$} [master_of [driver $net]]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend spares $inst
  }
}
puts "metal: [llength $spares] free spare and2 cells"

set changed {}
set report [open $out/metal.txt w]
puts $report "lane spare cell x_um y_um input_a input_b output loads"
foreach lane {0 1} {
  # not-usable flag
  # synthesis keeps the flag as an inverter on the usable net, which the confidence gates read as well
  set flag_net [named_net "u_output.g_lane\\\[$lane\\\].not_usable"]
  set flag_inverter [driver $flag_net]
  if {![is_inverter $flag_inverter]} {
    error "metal: lane $lane not-usable flag is driven by [master_of $flag_inverter], not an inverter"
  }
  set gates {}
  foreach register [lindex $conf_registers $lane] {
    set gate [driver [[$register findITerm D] getNet]]
    while {[is_buffer $gate]} {
      set gate [driver [input_net $gate]]
    }
    lappend gates $gate
  }
  set wanted [concat [list $flag_inverter] $gates]

  # the lowest net of the buffer tree that reaches the flag inverter and every confidence gate
  set usable [input_net $flag_inverter]
  while 1 {
    set reached [leaves $usable]
    set missing 0
    foreach inst $wanted {
      if {$inst ni $reached} {
        set missing 1
      }
    }
    if {!$missing} break
    set above [driver $usable]
    if {![is_buffer $above]} {
      error "metal: lane $lane usable net [$usable getName] does not reach every confidence gate"
    }
    set usable [input_net $above]
  }
  foreach inst $reached {
    if {$inst ni $wanted} {
      error "metal: lane $lane usable net [$usable getName] also reaches [$inst getName]"
    }
  }
  puts "metal: lane $lane usable net [$usable getName], driven by [[driver $usable] getName], flag inverter [$flag_inverter getName],\
    confidence gates [lmap gate $gates {$gate getName}]"

  # spare nearest to the gates
  set points {}
  foreach inst $reached {
    lappend points [location $inst]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set spare {}
  foreach inst $spares {
    set distance [span [list [list $x $y] [location $inst]]]
    if {$spare eq {} || $distance < $nearest} {
      set spare $inst
      set nearest $distance
    }
  }
  if {$spare eq {}} {
    error "metal: no free spare and2 cell for lane $lane"
  }
  set spares [lsearch -all -inline -not -exact $spares $spare]

  # saturation, taken from the net of its buffer chain that is smallest with the spare's pin, since that net is
  # routed again as a whole
  set saturated_net [named_net "u_output.g_lane\\\[$lane\\\].saturated"]
  set saturated_inverter [driver $saturated_net]
  if {![is_inverter $saturated_inverter]} {
    error "metal: lane $lane saturation flag is driven by [master_of $saturated_inverter], not an inverter"
  }
  set candidate [input_net $saturated_inverter]
  set tap {}
  while 1 {
    set points [lmap iterm [$candidate getITerms] {location [$iterm getInst]}]
    set size [span [concat $points [list [location $spare]]]]
    puts [format "metal: lane %d saturation net %s, %d pins, %.1f um with the spare" $lane [$candidate getName] \
      [llength $points] [expr {$size / 1000.0}]]
    if {$tap eq {} || $size < $smallest} {
      set tap $candidate
      set smallest $size
    }
    set above [driver $candidate]
    if {![is_buffer $above]} break
    set candidate [input_net $above]
  }

  # the spare ANDs the usable net with the not-saturated net and drives the usable net's loads
  set ties [lsort -unique [list [[$spare findITerm A] getNet] [[$spare findITerm B] getNet]]]
  set new [odb::dbNet_create $block eco_usable_lane$lane]
  set loads 0
  foreach iterm [$usable getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $new
    incr loads
  }
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $usable
  [$spare findITerm B] disconnect
  [$spare findITerm B] connect $tap
  set output [$spare findITerm X]
  if {[$output getNet] ne "NULL"} {
    odb::dbNet_destroy [$output getNet]
  }
  $output connect $new
  lassign [$spare getLocation] spare_x spare_y
  puts [format "metal: lane %d spare %s (%s) at (%.2f, %.2f), %.1f um from its loads: A %s, B %s, X %s to %d loads" \
    $lane [$spare getName] [master_of $spare] [expr {$spare_x / 1000.0}] [expr {$spare_y / 1000.0}] [expr {$nearest / 1000.0}] \
    [$usable getName] [$tap getName] [$new getName] $loads]
  puts $report [format "%d %s %s %.2f %.2f %s %s %s %d" $lane [$spare getName] [master_of $spare] \
    [expr {$spare_x / 1000.0}] [expr {$spare_y / 1000.0}] [$usable getName] [$tap getName] [$new getName] $loads]
  lappend changed $usable $tap $new {*}$ties
}
close $report

# the changed nets lose their wires and are routed again with every other wire held
set names [lsort -unique [lmap net $changed {$net getName}]]
set channel [open $out/changed_nets.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
write_def $out/patched.def
