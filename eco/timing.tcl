source flow/corners.tcl
read_db $out/final.odb
set ::clock_tree_built 1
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

# output registers
set registers [get_pins -quiet -of_objects [get_cells u_output.dep_*] -filter "direction == input && name == D"]
puts $report [format "output registers (%d D pins): setup at ss %s, hold at ff %s" [llength $registers] \
  [slack ss_100C_1v60 max -to $registers] [slack ff_n40C_1v95 min -to $registers]]

# paths through the used spares
set spares {}
if {[file exists $out/metal.txt]} {
  set channel [open $out/metal.txt]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend spares [lindex $line 1]
  }
  close $channel
}
foreach spare $spares {
  foreach pin {A B} {
    set through [get_pins $spare/$pin]
    puts $report [format "%s/%s: setup at ss %s, hold at ff %s" $spare $pin \
      [slack ss_100C_1v60 max -through $through] [slack ff_n40C_1v95 min -through $through]]
  }
  puts $report [format "%s/X: slew at ss %.3f ns" $spare \
    [get_property [get_pins $spare/X] slew_max]]
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts $report "electrical violations $electrical"

sta::redirect_string_begin
foreach spare $spares {
  report_checks -corner ss_100C_1v60 -path_delay max -through [get_pins $spare/X] -fields {fanout cap slew} -digits 3
  report_checks -corner ff_n40C_1v95 -path_delay min -through [get_pins $spare/X] -fields {fanout cap slew} -digits 3
}
puts $report [sta::redirect_string_end]
close $report
