source flow/libs.tcl
load_lefs
read_def $out/spliced.def

check_antennas -report_file $out/antenna.rpt
if {[file size $out/antenna.rpt] > 0} {
  error "database: antenna violations in $out/antenna.rpt"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
