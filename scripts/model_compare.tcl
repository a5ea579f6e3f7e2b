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

proc readable {args} {
  foreach file $args {
    if {![file readable $file] || [file size $file] == 0} {
      stop "$file is missing or empty"
    }
  }
}

# worst setup and hold slack of the paths that start or end on a group of ports, or none
proc group_slacks {ports direction} {
  set found {}
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst none
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} continue
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set found $check $worst
  }
  return $found
}

set side [env_or COMPARE_SIDE ""]
set corner [env_or VIEW_CORNER ""]
if {$side ni {flat model}} {
  stop "COMPARE_SIDE must be flat or model, not '$side'"
}
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  stop "VIEW_CORNER must name a corner, not '$corner'"
}
set kit [env_or KIT build/kit]
set out [env_or COMPARE_OUT build/sld_decoder]
set views [env_or COMPARE_VIEWS $out/views]
set work [env_or COMPARE_WORK build/checks/model_compare]
set flat_file $work/flat_$corner.tcl
file mkdir $work

# 20 ps is under half the hold uncertainty, and above the few ps that the wires' derate leaves, since no view can carry it
set tolerance [env_or COMPARE_TOLERANCE 0.020]

# port groups with their clock, direction and budgets (max, min) from the functional constraints
set groups {
  stack_inputs clk input {stk_valid stk_sof stk_eol stk_eof stk_data*} 5.0 0.0
  stack_ready clk output {stk_ready} 5.0 0.0
  depth_outputs clk output {dep_*} 5.6 0.0
  ring_inputs ring_clk input {ring_shift ring_update ring_si} 25.0 0.0
  ring_output ring_clk output {ring_so} 25.0 0.0
}

if {$side eq "flat"} {
  set cell_lib $kit/lib/sky130_fd_sc_hd__$corner.lib
  set macro_lib $kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  set database [env_or COMPARE_DB $out/final.odb]
  set sdc flow/sdc/sld_decoder_func.sdc
  set spef [env_or COMPARE_SPEF $views/sld_decoder_$corner.spef]
  readable $cell_lib $macro_lib $database $sdc $spef
  file delete $flat_file

  # read as flow/model.tcl reads them when it writes the model
  if {[catch {
    read_liberty $cell_lib
    read_liberty $macro_lib
    read_db $database
    set ::clock_tree_built 1
    set ::timing_model 1
    read_spef $spef
    read_sdc $sdc
  } message]} {
    stop "flat $corner: $message"
  }
  # unconnected macro outputs, tie cells and the tree's dummy loads drive nothing and carry no parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "flat $corner: no parasitic annotation report"
  }
  set unannotated 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] || [llength [get_ports -quiet -of_objects $net]]} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    stop "flat $corner: $unannotated drivers of loaded nets have no parasitics from $spef"
  }

  set record [open $flat_file.new w]
  puts $record "set flat(corner) $corner"

  # the port delays count from the register that the constraints chose, late for max and early for min delays
  set constraints $work/flat_$corner.sdc
  write_sdc -no_timestamp $constraints
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  set references {}
  foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\] -(?:max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
      stop "flat $corner: the port delays of $clock do not count from one reference register"
    }
    set reference [get_pins [dict keys [dict get $references $clock]]]
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    puts "model_compare: $corner $clock reference [get_full_name $reference] late [format %.3f $late] early [format %.3f $early] ns"
    puts $record "set flat($clock,late) $late"
    puts $record "set flat($clock,early) $early"
  }

  # port registers: every register that an input reaches or an output comes from
  set clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set port_registers {}
  foreach {group clock direction names max min} $groups {
    set ports [get_ports $names]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set property endpoint
    } else {
      set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set property startpoint
    }
    foreach end $ends {
      set instance [get_full_name [[get_property $end $property] instance]]
      if {[dict exists $clock_pins $instance]} {
        dict set port_registers $clock $instance [dict get $clock_pins $instance]
      }
    }
  }

  # latency at the port registers, midway between early and late as the port delays see it
  foreach clock {clk ring_clk} {
    if {![dict exists $port_registers $clock]} {
      stop "flat $corner: no port register on $clock"
    }
    set times {}
    dict for {instance pin} [dict get $port_registers $clock] {
      lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "model_compare: %s %s port registers %d latency mean %.3f min %.3f max %.3f ns" \
      $corner $clock [llength $times] $mean [lindex $times 0] [lindex $times end]]
    puts $record "set flat($clock,latency) {[llength $times] $mean [lindex $times 0] [lindex $times end]}"
  }

  foreach {group clock direction names max min} $groups {
    set slacks [group_slacks [get_ports $names] $direction]
    dict for {check slack} $slacks {
      puts $record "set flat($group,$check) $slack"
    }
    puts "model_compare: $corner flat $group setup [dict get $slacks setup] hold [dict get $slacks hold]"
  }
  close $record
  file rename -force $flat_file.new $flat_file
  puts "model_compare: $corner flat analysis written to $flat_file"
  exit 0
}

set model_lib [env_or COMPARE_MODEL $views/sld_decoder_$corner.lib]
readable $model_lib $flat_file
if {[catch {source $flat_file} message] || ![info exists flat(corner)] || $flat(corner) ne $corner} {
  stop "model $corner: $flat_file does not hold the flat analysis of $corner"
}

# the model as a cell of a wrapper, written here from its own ports
if {[catch {read_liberty $model_lib} message]} {
  stop "model $corner: $message"
}
set cell [lindex [get_lib_cells -quiet */sld_decoder] 0]
if {$cell eq ""} {
  stop "model $corner: $model_lib has no cell sld_decoder"
}
set declarations {}
set connections {}
set names {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [get_name $port]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
  }
  lappend names $name
  lappend declarations "  $direction $range $name;"
  lappend connections "    .$name\($name\)"
}
$iterator finish
set wrapper $work/model_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module sld_decoder_model ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  sld_decoder u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
if {[catch {
  read_verilog $wrapper
  link_design sld_decoder_model
} message]} {
  stop "model $corner: $message"
}

# clocks and variation as in the functional constraints
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# propagated, as at a top after its tree, because an ideal clock stands for the block's own registers and moves the pin back by the model's clock tree path
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_load 0.010 [all_outputs]

# the top's derate on the model's arcs, early and late
lassign [env_or COMPARE_DERATE "0.904762 1.0"] early late
set_timing_derate -early -cell_delay $early
set_timing_derate -late -cell_delay $late

# the flat reference register's arrival stands in for the -reference_pin, which has no counterpart in the model
foreach {group clock direction names max min} $groups {
  set ports [get_ports $names]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$max + $flat($clock,late)}] $ports
    set_input_delay -clock $clock -min [expr {$min + $flat($clock,early)}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $flat($clock,late)}] $ports
    set_output_delay -clock $clock -min [expr {$min - $flat($clock,early)}] $ports
  }
}

# clock insertion that the model carries for the top's tree, beside the flat latency at the port registers
set channel [open $model_lib]
set text [read $channel]
close $channel
foreach clock {clk ring_clk} {
  lassign $flat($clock,latency) count mean low high
  set insertion {}
  if {[regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $text -> body]} {
    foreach {-> role value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $body] {
      lappend insertion "$role $value"
    }
  }
  if {![llength $insertion]} {
    set insertion none
  }
  puts [format "model_compare: %s %s flat port registers %d, latency mean %.3f min %.3f max %.3f ns; model clock tree path (rise) %s" \
    $corner $clock $count $mean $low $high [join $insertion ", "]]
}

set failures 0
set judged 0
set compared 0
set largest 0.0
puts [format "model_compare: %-12s %-14s %-5s %9s %9s %9s" corner group check flat model difference]
foreach {group clock direction names max min} $groups {
  set slacks [group_slacks [get_ports $names] $direction]
  foreach check {setup hold} {
    incr judged
    set flat_slack $flat($group,$check)
    set model_slack [dict get $slacks $check]
    if {$flat_slack eq "none" || $model_slack eq "none"} {
      set shown {}
      foreach slack [list $flat_slack $model_slack] {
        lappend shown [expr {$slack eq "none" ? $slack : [format %.3f $slack]}]
      }
      puts [format "model_compare: %-12s %-14s %-5s %9s %9s %9s" $corner $group $check {*}$shown -]
      puts "FAIL $corner $group $check: no path in the [expr {$flat_slack eq "none" ? "flat analysis" : "model"}]"
      incr failures
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    incr compared
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    puts [format "model_compare: %-12s %-14s %-5s %9.3f %9.3f %+9.3f" $corner $group $check $flat_slack $model_slack $difference]
    if {abs($difference) > $tolerance} {
      puts [format "FAIL %s %s %s: the model reads %+.3f ns against the flat analysis, more than %.3f ns" \
        $corner $group $check $difference $tolerance]
      incr failures
    }
  }
}

if {$failures} {
  puts "FAIL model_compare: $corner $failures of $judged group checks outside [format %.3f $tolerance] ns or without a path"
  exit 1
}
puts [format "model_compare: %s PASS, %d group checks within %.3f ns, largest difference %+.3f ns" $corner $compared $tolerance $largest]
