# the database of the layout with the nets routed again: read from the spliced DEF, with the dont_touch marks put
# back
source flow/libs.tcl
load_lefs
read_def $out/spliced.def
set block [ord::get_db_block]

set channel [open $out/changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "slew_db: $name has no wire in the spliced layout"
  }
}

set channel [open $out/marks.txt]
set marks [split [string trim [read $channel]] "\n"]
close $channel
foreach mark $marks {
  set space [string first " " $mark]
  set kind [string range $mark 0 [expr {$space - 1}]]
  set name [string range $mark [expr {$space + 1}] end]
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "slew_db: the marked $kind $name is not in the spliced layout"
  }
  $object setDoNotTouch 1
}
puts "slew_db: [llength $changed] nets routed again, [llength $marks] dont_touch marks put back"

check_antennas -report_file $out/antenna.rpt
set channel [open $out/antenna.rpt]
set violated [regexp -all {VIOLATED} [read $channel]]
close $channel
if {$violated} {
  error "slew_db: $violated antenna violations in $out/antenna.rpt"
}
write_db $out/slew.odb
