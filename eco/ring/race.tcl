source flow/corners.tcl
read_db $out/final.odb
# the reset ports reach the logic through the clear pins of the synchronizers, which OpenSTA leaves out by default
set sta_preset_clear_arcs_enabled 1
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner $out/final_$corner.spef
}

# ring_rst_n's assertion, its falling edge, timed against the ring clock edge at which a write is sampled
# the functional SDC bounds the reset ports by a plain maximum delay, so this session has its own clock and takes the
# port's fall at the launching edge: a slack S then means that a fall at least 50 - S ns before the edge gets there
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set gates {}
set shadow {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match {u_ring.clock_gate_1.u_cell*} $name]} {
    lappend gates [get_pins $name/GATE]
  } elseif {[regexp {^u_ring\.shadow\[\d+\]} $name]} {
    lappend shadow [get_pins $name/D]
  }
}
if {![llength $gates] || [llength $shadow] < 100} {
  error "race: [llength $gates] clock gates and [llength $shadow] shadow registers found"
}

# the enable gate's inputs: the blocking input that the ring reset raises, and the request that it clears
set enable_pin [get_pins -of_objects [get_nets u_ring.clock_gate_1.enable] -filter "direction == output"]
set enable_gate [get_cells -of_objects $enable_pin]
set blocking_pin [get_pins -of_objects [get_nets eco_write_blocked] -filter "direction == input"]
set request_pin {}
foreach pin [get_pins -of_objects $enable_gate -filter "direction == input"] {
  if {[get_full_name [get_nets -of_objects $pin]] eq "u_ring.request"} {
    set request_pin [get_full_name $pin]
  }
}
if {$request_pin eq {}} {
  error "race: [get_full_name $enable_gate] has no input on the request"
}
proc pin_arrival {path pin} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  error "race: the path does not pass $pin"
}

set report [open $out/race.txt w]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  # with a transfer outstanding the enable stays low if the blocking input rises before the request falls
  # each search frees the paths of the one before, so every arrival is read at once
  set late [lindex [find_timing_paths -corner $corner -path_delay max -fall_from [get_ports ring_rst_n] -through $blocking_pin] 0]
  if {$late eq ""} {
    error "race: no path from ring_rst_n to [get_full_name $blocking_pin] at $corner"
  }
  set blocked [pin_arrival $late [get_full_name $blocking_pin]]
  set early [lindex [find_timing_paths -corner $corner -path_delay min -fall_from [get_ports ring_rst_n] \
    -through [get_pins $request_pin]] 0]
  if {$early eq ""} {
    error "race: no path from ring_rst_n to $request_pin at $corner"
  }
  set released [pin_arrival $early $request_pin]
  puts $report [format "%s: at %s the blocking input rises %.3f ns after ring_rst_n falls at the latest and the request falls\
    %.3f ns after it at the earliest, %.3f ns later" $corner [get_full_name $enable_gate] $blocked $released \
    [expr {$released - $blocked}]]
  # write refused: the latest fall's arrival at the shadow's clock gates, through the gated enable
  set paths [find_timing_paths -corner $corner -path_delay max -fall_from [get_ports ring_rst_n] -to $gates \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "race: no path from ring_rst_n to the shadow's clock gates at $corner"
  }
  set refused [expr {50.0 - [get_property [lindex $paths 0] slack]}]

  # shift register cleared in time for the shadow: the earliest of its bits, by the same analysis
  set paths [find_timing_paths -corner $corner -path_delay max -fall_from [get_ports ring_rst_n] -to $shadow \
    -group_path_count [llength $shadow] -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] != [llength $shadow]} {
    error "race: [llength $paths] paths from ring_rst_n to [llength $shadow] shadow registers at $corner"
  }
  set cleared [expr {50.0 - [get_property [lindex $paths end] slack]}]
  puts $report [format "%s: with nothing outstanding a write is refused when ring_rst_n falls %.3f ns or more before the\
    edge, and the shift register's first bit reads cleared at the shadow from %.3f ns before it" $corner $refused $cleared]
}
close $report
