source flow/libs.tcl
read_db $out/final.odb
set mode $::env(VIEW_MODE)

# the constraints as the timer resolved them, with the port delays counted from the built tree
set ::clock_tree_built 1
read_spef $out/views/sld_decoder_ss_100C_1v60.spef
read_sdc flow/sdc/sld_decoder_$mode.sdc
write_sdc -no_timestamp $out/views/sld_decoder_$mode.sdc
