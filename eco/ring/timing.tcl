source flow/corners.tcl
read_db $out/final.odb
set ::clock_tree_built 1
# the reset ports reach the logic through the clear pins of the synchronizers, which OpenSTA leaves out by default
set sta_preset_clear_arcs_enabled 1
read_sdc flow/sdc/sld_decoder_func.sdc
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner $out/final_$corner.spef
}

set report [open $out/timing.txt w]
proc slack {corner kind args} {
  set paths [find_timing_paths -corner $corner -path_delay $kind -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# the gated write enable
set channel [open $out/metal.txt]
gets $channel
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "write_enable"} {
    set spare [lindex $line 1]
  }
}
close $channel
foreach pin {A B} {
  set through [get_pins $spare/$pin]
  puts $report [format "write enable %s/%s: setup at ss %s, hold at ff %s" $spare $pin \
    [slack ss_100C_1v60 max -through $through] [slack ff_n40C_1v95 min -through $through]]
}
puts $report [format "write enable %s/X: slew at ss %.3f ns" $spare [get_property [get_pins $spare/X] slew_max]]

# the ring reset port's assertion, through the synchronizer's clear, to the gated enable
set path [lindex [find_timing_paths -corner ss_100C_1v60 -path_delay max -from [get_ports ring_rst_n] \
  -through [get_pins $spare/B]] 0]
if {$path eq ""} {
  error "timing: no path from ring_rst_n through $spare/B"
}
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts $report [format "ring_rst_n to %s at ss: arrival %.3f ns, slack %.3f ns" [get_full_name [get_property $path endpoint]] \
  $arrival [get_property $path slack]]

# the synchronizers, whose reset pins are tied inactive
set registers [get_cells -quiet {u_ring.u_acknowledge_sync.* u_ring.u_reload_sync.* u_ring.g_status_sync* u_ring.g_count_sync*}]
puts $report [format "synchronizers (%d registers): setup at ss %s, hold at ff %s" [llength $registers] \
  [slack ss_100C_1v60 max -to [get_pins -of_objects $registers -filter "name == D"]] \
  [slack ff_n40C_1v95 min -to [get_pins -of_objects $registers -filter "name == D"]]]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts $report "electrical violations $electrical"

sta::redirect_string_begin
report_checks -corner ss_100C_1v60 -path_delay max -through [get_pins $spare/X] -fields {fanout cap slew} -digits 3
report_checks -corner ff_n40C_1v95 -path_delay min -through [get_pins $spare/X] -fields {fanout cap slew} -digits 3
report_checks -corner ss_100C_1v60 -path_delay max -from [get_ports ring_rst_n] -through [get_pins $spare/B] \
  -fields {fanout cap slew} -digits 3
puts $report [sta::redirect_string_end]
close $report
