proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

# one corner per session, since a second corner's views would mix into the first's latencies
proc open_corner {database corner sdc spef} {
  set kit [env_or KIT build/kit]
  set cell_lib $kit/lib/sky130_fd_sc_hd__$corner.lib
  # the macro has only a typical view, which serves every corner
  set macro_lib $kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  foreach file [list $cell_lib $macro_lib $database $sdc] {
    if {![file readable $file]} {
      stop "$file is missing"
    }
  }
  read_liberty $cell_lib
  read_liberty $macro_lib
  read_db $database
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed && [file readable $spef]} {
    read_spef $spef
    return "routed, parasitics from [file tail $spef]"
  }
  # a routed database without the flow's SPEF for the corner is extracted here with the rules of its RC
  if {$routed} {
    set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    set extracted [env_or CHECK_WORK build/checks]/$corner.spef
    extract_parasitics -ext_model_file $rules
    write_spef $extracted
    read_spef $extracted
    return "routed, parasitics extracted here with the $rc rules, since $spef is missing"
  }
  source flow/rc.tcl
  estimate_parasitics -placement
  return "not routed, parasitics estimated from placement with the flow's nominal layer RC at every corner"
}

# every pin of a clock's tree from its port to the sinks, with the sink edge that clocks each one
proc clock_network {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    stop "no net on port $port"
  }
  set tree {}
  set sinks {}
  set front [list [list [$term getNet] rise]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net edge
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name "[$inst getName]/$pin"
        set flipped [expr {$edge eq "rise" ? "fall" : "rise"}]
        # an antenna diode is a load without a timing arc, neither a sink nor part of the tree
        if {[regexp {__diode_} $master] && $pin eq "DIODE"} continue
        if {[[$inst getMaster] isBlock] && $pin in {clk0 clk1}} {
          lappend sinks [list $name $edge]
        } elseif {[regexp {__s?df} $master] && $pin eq "CLK"} {
          lappend sinks [list $name $edge]
        } elseif {[regexp {__s?df} $master] && $pin eq "CLK_N"} {
          lappend sinks [list $name $flipped]
        } elseif {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
          lappend tree $name
          lappend next [list [[$inst findITerm GCLK] getNet] $edge]
        } elseif {[regexp {__(clk)?buf_} $master] && $pin eq "A"} {
          lappend tree $name
          lappend next [list [[$inst findITerm X] getNet] $edge]
        } elseif {[regexp {__((clk)?inv(lp)?|bufinv)_} $master] && $pin eq "A"} {
          lappend tree $name
          lappend next [list [[$inst findITerm Y] getNet] $flipped]
        } else {
          stop "$port reaches $name ($master), which is neither a sink nor a buffer, inverter or clock gate"
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend tree "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return [list $tree $sinks]
}
