set kit $::env(KIT)
set out $::env(OUT)
set corner $::env(VIEW_CORNER)

# copy of a Liberty file with its cell delay tables scaled, under a library name of its own
proc scaled_copy {source target factor suffix} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set scaled {}
  set start 0
  foreach range [regexp -all -inline -indices {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*\}} $text] {
    lassign $range first last
    append scaled [string range $text $start [expr {$first - 1}]]
    set values 0
    foreach line [split [string range $text $first $last] \n] {
      if {[string match *values* $line]} {
        set values 1
      }
      if {$values} {
        regsub -all {[0-9]+\.[0-9]*(?:[eE][-+]?[0-9]+)?} $line "\[format %.7f \[expr {&*$factor}\]\]" line
        set line [subst -nobackslashes -novariables $line]
      }
      lappend lines $line
    }
    append scaled [join $lines \n]
    unset lines
    set start [expr {$last + 1}]
  }
  append scaled [string range $text $start end]
  regsub {library\s*\(\s*"?([^")\s]+)"?\s*\)} $scaled "library (\\1_$suffix)" scaled
  set channel [open $target w]
  puts -nonewline $channel $scaled
  close $channel
}

# write_timing_model sets the SDC's derates aside, so the same factors go into early and late copies of the views
set cell_lib $kit/lib/sky130_fd_sc_hd__$corner.lib
set macro_lib $kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
file mkdir $out/model_$corner
foreach {source name early late} [list $cell_lib cells 0.95 1.05 $macro_lib macro 0.90 1.10] {
  scaled_copy $source $out/model_$corner/${name}_early.lib $early early
  scaled_copy $source $out/model_$corner/${name}_late.lib $late late
  read_liberty -min $out/model_$corner/${name}_early.lib
  read_liberty -max $out/model_$corner/${name}_late.lib
}

# one corner a session, since a second corner loaded beside it leaks its clock-to-output into this one
read_db $out/final.odb
set ::clock_tree_built 1
set ::timing_model 1
# the constraints come before the extracted wires, since a model written with the wires read first gave clock to
# output arcs up to 0.14 ns longer than the flat analysis of the same layout (run 27)
read_sdc flow/sdc/sld_decoder_func.sdc
read_spef $out/views/sld_decoder_$corner.spef

write_timing_model -library_name sld_decoder_$corner -cell_name sld_decoder $out/views/sld_decoder_$corner.lib
