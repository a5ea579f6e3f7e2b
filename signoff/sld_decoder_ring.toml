include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]

# the patched copy that make ring-source builds, whose design.json names its files from the project root
design = "build/ring/source/design.json"
patience = 4

[files]
synth = "build/ring/synth.v"
odb = "build/ring/layout/final.odb"
gds = "build/ring/layout/final.gds"

# the output stage without the saturation term in not_usable
[[fault]]
name = "saturated_usable"
patch = "eco/ring/faults/saturated_usable.patch"
fails = "bench"

# a write command taken while the ring's synchronized reset is active
[[fault]]
name = "write_in_reset"
patch = "eco/ring/faults/write_in_reset.patch"
fails = "bench"

# the ring-side synchronizers of the pixel-side status and reload level cleared by the ring reset
[[fault]]
name = "status_reset"
patch = "eco/ring/faults/status_reset.patch"
fails = "bench"

# release 2.1 changes metal and vias up to met3 of release 2.0's final layout, on spare cells placed in release 1.2
[frozen]
start = "build/eco/layout/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met4", "via3", "met5", "via4"]
reason = "a metal-only change: the base layers, the clock tree, the pins, met4 and the grid on met5 of release 2.0 are kept, so that only li1, met1 to met3 and their contacts and vias (mcon, via, via2) are made again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
