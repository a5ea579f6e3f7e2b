source flow/libs.tcl
read_db $out/eco.odb

# the read data buffers were kept from repair, which also kept global_connect from them, so the hand-off database
# drops that mark and every cell gets its supplies; spare cells keep it, and were connected when they were placed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match spare* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
global_connect

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
