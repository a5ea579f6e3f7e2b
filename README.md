# sld_decoder

`sld_decoder` is the structured-light depth decoder of the scanner ASIC. Every
cycle of the 80 MHz pixel clock it takes the pattern stacks of two adjacent
pixels (six Gray-code frames, two references and four phase-shift frames of
10 bits each), decodes the period and the wrapped phase, corrects the period
against the pixel's neighbours one row later, and turns the absolute phase
into a 16-bit depth through a calibration polynomial whose coefficients are
stepped by forward differences over the frame. A configuration ring on its
own 20 MHz clock carries thresholds and calibration. The block is flat, on
sky130hd, with eight sky130_sram_1kbyte_1rw1r_32x256_8 macros as two row
buffers, and `POLY_DEGREE` is 2.

![layout](runs/layout.png)

The current releases are **2.1** and **3.1**. Release 2.1 is release 2.0
with the control ring's reset handling mended: the ring takes no write while
its synchronized reset is active, and the ring-side synchronizers of the
pixel-side status, error count and reload level no longer take the ring
reset, so the first command after `ring_rst_n` reads them current. Release
3.1 is the same change on release 3.0, the compact layout. Both are made in
metal on spare cells of their predecessor's final layout, with no cell
added, removed, moved or resized and only li1 to met3 made again, by the
patches and scripts in `eco/ring/` (section *Releases 2.1 and 3.1*,
`runs/ring_reset.rst`). Releases 1.2, 2.0 and 3.0 keep both faults.

**Antenna repair.** The kit's cell LEF gives the antenna diode's pin a gate
area that its layout does not have, and `check_antennas` counted each diode
as a gate, so nets that it passed broke the technology LEF's antenna rule in
the GDS. The flow reads a copy of the cell LEF without that area and
repairs what it then shows, and a GDS check of the project's own (`make -j5
antenna-gds`) reads every release's GDS with the macros' and cells' own
layout. All five releases were made again with it: releases 1.2, 2.0 and 2.1
by run 77, releases 3.0 and 3.1 by run 80. The GDS check finds no net over
the rule on any of them, and their sign-off results are in the section
*Antenna repair*.

Release 2.0 is a change in metal only of **release 1.2**. Release 1.2 is
release 1.1's function and ports with 672 spare gates, 88 spare diodes and
6.5 nF of decap added to the layout. Release 2.0 makes a pixel whose depth
saturates not usable as well (flag bit 0 set, confidence 0; specification,
section *Revision 2.0*). It is made from release 1.2's final layout by the
patches and scripts in `eco/`, on two spare gates (and, for the antenna
rule, one input of each of two spare mux2 gates), with no cell added,
removed, moved or resized and only seven masks made again (li1, mcon, met1,
via, met2, via2, met3). Release 1.2's RTL and tests are frozen; its flow
changed only for the antenna repair (`flow/kit.sh` and the antenna buffers
of `flow/eco.tcl`), and any functional change goes into `eco/` as release
2.0's did.

**Release 3.0** lays release 2.0's function out again in the smaller slot
that the top now gives the block: a die of 2,515.05 by 1,257.53 um
(3,162,690 um2, 25% less than release 1.2) at 60% starting utilization, with
every port, clock, mode, budget and target unchanged. It is built by
`compact/` and signed off by `signoff/sld_decoder_compact.toml`. Its layout
of run 80 ends `SIGNOFF PASS`, but it misses one target of the requirements
that the project's own check judges: `ring_clk`'s insertion delay is 3.523 ns
at ss with the derate, 23 ps over 3.5 ns (section *Release 3.0*, open in
`signoff/pending`). Setup, hold, skew, clock-path slew and the macros' pin
slew are met in both modes at every corner.

Every stage repeats its result at its pinned thread count; earlier runs'
records (`runs/`) show releases 1.2 and 2.0 rebuilt byte for byte from fresh
clones (runs 47, 63 and 67), before the antenna repair changed the kit's LEF
copy. No fresh-clone `make signoff` of the current flow has been run.

The RTL is frozen at commit 7ef81a7; release 2.0's change to it is
`eco/rtl.patch`. Timing flat across a hierarchy does not apply, since the
block is one flat level.

## Antenna repair

The kit's cell LEF gives the pin of the antenna diode `sky130_fd_sc_hd__diode_2`
a gate area of 0.4347 um2 beside its diffusion of the same size; its layout
has no gate. The antenna checker, in the flow and in sign-off, added that
area to the gates that a diode protects, so each diode lowered the ratio it
had been put there to meet, and nets read as clean that broke the rule in
the GDS. On run 76's route stage of release 1.2, `net12864` (a clkbuf_4 into
an sdfxtp_1 D pin, 425 um away, one diode beside it) read 1,143 on met3
against 3,092 in the checker and 4,268 in the GDS (`runs/antenna_repair.rst`).

- `flow/kit.sh` leaves that area out of the run-time copy of the cell LEF, so
  the diode counts by its diffusion alone in every session that reads the
  LEF, and sign-off's `check_antennas` reads the databases with it.
- Where diodes cannot make a net good, the flow's ECO puts a buffer beside
  the gate, and a metal-only change (`eco/held_route.tcl`) connects the
  input of a nearby spare gate in place of a spare diode.
- `make -j5 antenna-gds` (`scripts/antenna_gds.py` and `.drc`) checks each
  release's GDS in KLayout with the macros' and cells' own layout, layer by
  layer, with a driver or diode counted from the layer that joins it, and
  names the pins and nets from the DEF. The sign-off command's antenna
  check reads the database, where a macro is only its LEF, so this check
  stands beside it; it is the project's own and not part of `signoff run`.

Run 77 made releases 1.2, 2.0 and 2.1 again from an empty build folder:
`make final spares eco-synth eco-layout` and `make ring-layout`. Run 80
made release 3.0 again from the same build (`make compact-final
compact-spares`) and release 3.1 on it (`make ring-compact`). Timing figures
rest on the macros' typical-only view and are estimates.

| Figure | 1.2 | 2.0 | 2.1 | 3.0 | 3.1 |
|---|---|---|---|---|---|
| Sign-off (`signoff run ... -j 3 --record`) | SIGNOFF PASS, 29 checks (run 78) | SIGNOFF PASS, 31 checks, frozen against 1.2 and the fault included (run 78) | SIGNOFF PASS, 31 checks (run 79) | SIGNOFF PASS, 30 checks (run 80) | SIGNOFF PASS, 31 checks, frozen against 3.0 (run 80) |
| `signoff run --release` | SIGNOFF PASS, 30 checks (run 79) | SIGNOFF PASS, 32 checks (run 79) | SIGNOFF PASS, 32 checks (run 79) | SIGNOFF PASS, 31 checks (run 80) | not run |
| `check_antennas` in sign-off, diodes by diffusion | no violation | no violation | no violation | no violation | no violation |
| GDS antenna check (`make antenna-gds`) | 0 nets over | 0 nets over | 0 nets over | 0 nets over | 0 nets over |
| Antenna diodes (with the spare diodes) | 4,255 | 4,255 | 4,255 | 4,750 | 4,750 |
| Antenna buffers (ECO) / spare inputs (metal change) | 0 | 0 / 2 (`spare_out_mux2_0/A0`, `spare_out_mux2_1/A0`) | 0 / 0 | 0 / 0 | 0 / 0 |
| WNS func, ss / tt / ff (ns) | +0.622 / +3.950 / +4.497 | +0.622 / +3.950 / +4.497 | +0.622 / +3.950 / +4.497 (flow); sign-off +0.622 | +0.457 / +3.869 / +4.461 (flow); sign-off +0.457 | +0.457 / +3.869 / +4.461 (flow); sign-off +0.457 |
| Hold func, ss / tt / ff (ns) | +0.321 / +0.138 / +0.059 | +0.321 / +0.138 / +0.059 | +0.217 / +0.136 / +0.044 (flow); sign-off's worst +0.059 | +0.338 / +0.144 / +0.069 (flow); sign-off's worst +0.054 | +0.338 / +0.144 / +0.069 (flow); sign-off's worst +0.054 |
| WNS shift, ss / tt / ff (ns) | +7.406 / +9.704 / +10.710 | +7.406 / +9.704 / +10.710 | +4.591 / +8.322 / +9.856 (flow) | +8.926 / +10.420 / +11.058 (flow) | +4.339 / +8.205 / +9.762 (flow) |
| `clk` / `ring_clk` insertion at ss with the derate (ns) | 3.384 / 3.463 (run 79) | as 1.2 (tree kept) | as 2.0 (tree kept) | 3.364 / 3.523, 23 ps over (run 80) | as 3.0 (tree kept) |
| Placed cells | 47,792 | 47,792 | as 2.0 (metal only) | 48,972 | as 3.0 (metal only) |
| Power, workload; static IR drop | 118.5 mW; 0.045% | 118.5 mW; 0.045% | 118.5 mW; 0.045% (run 79) | 119.8 mW; 0.04% (run 80) | 119.8 mW; 0.04% (run 80) |

Against run 46 (release 1.2 before the repair: 46,757 placed cells, +0.620
ns of setup at ss and +0.055 ns of hold at ff), release 1.2 has 1,035 more
placed cells, +0.622 ns and +0.059 ns. The 2.0 change's held
route found its two nets over the rule once diodes counted by diffusion
(1.10 and 1.90 times the limit at `spare_out_and2_0/B` and
`spare_out_and2_1/A`) and took a spare mux2's input for each, 1.4 and 3.8 um
away; only li1 to met3 changed against release 1.2
(`build/eco/layout/masks.txt`). Release 2.1's change took the same spares as
before (`spare14_inv_1`, `spare14_or2_0`, `spare14_tie`) and routed 9 nets
again, with no net over the rule; its reset blocks the write 1.106 ns (ss)
and 0.367 ns (ff) before the request falls, and with nothing outstanding a
write is refused when `ring_rst_n` falls 8.318 ns or more before the edge
at ss (`eco/ring/race.tcl`).

Against run 67 (release 3.0 before the repair: 47,525 placed cells, +0.507
ns of setup at ss, +0.053 ns of hold at ff, `ring_clk` 3.528 ns), release 3.0
has 1,447 more placed cells, +0.457 ns, +0.054 ns and 3.523 ns. Its ECO's
diode rounds left one SRAM input over the rule (`din0[26]` of a fixed-row
macro on `net14618`); the fallback routed that net again with a diode of its
own and the guides of the last detailed route kept for every other net
(`compact/keep_guides.py`), and one more diode round mended the one net
still over,
so the antenna buffers had nothing to do. Release 3.1's change took the
same spares as before (`spare12_inv_1`, `spare12_or2_0`, `spare12_tie`) and
routed its nine nets again and, in a second session, the held `net12357`
beside the tie cell, which the router could not lay the tie net beside
(`eco/ring/held_route.tcl`); no net was over the rule, and only li1 to met3
changed against release 3.0. Its reset blocks the write 1.204 ns (ss) and
0.396 ns (ff) before the request falls, and with nothing outstanding a write
is refused when `ring_rst_n` falls 9.597 ns or more before the edge at ss.
`make compact-checks` and `make ring-checks` pass on releases 3.0 and 3.1
but for `ring_clk`'s insertion (open, below), and on release 2.1.

The sections below give the layouts before run 77 (runs 46 to 75), on which
releases 1.2, 2.0 and 2.1 were first signed off and releases 3.0 and 3.1
were signed off; their figures are of those runs, not of the current
layouts.

## Targets and results

Figures come from run 46: its two sign-off runs and `make checks` on release
1.2's layout, and `make eco-layout` for release 2.0. Timing and power figures
involve the macros' typical-only view, with its 10% derate, and are
estimates. Release 2.0 has release 1.2's figures wherever the table gives one
figure, since its sign-off read the same slacks, clocks, power and drop to the
table's precision.

| Target | Specification's figure | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.5 ns | WNS +0.620 ns, TNS 0 (func); +3.944 ns at tt, +4.499 ns at ff | run 46, both sign-offs |
| Hold with 50 ps uncertainty | no negative slack | +0.055 ns at ff_n40C_1v95, +0.133 at tt, +0.256 at ss (func) | run 46, both sign-offs |
| Scan shift at 50 ns | no negative slack | setup +7.428 ns at ss, hold +0.055 ns at ff | run 46, both sign-offs |
| Changed paths of release 2.0 | no negative slack | setup +5.775 ns at ss, hold +0.193 ns at ff (output registers' D pins) | `eco/timing.tcl`, run 46 |
| Port budgets (5.0, 5.6, 25 ns) and drivers | as in the limits | sdc and constrained checks pass; port skew 0.142 ns | run 46 sign-off |
| Clock insertion delay, every sink and the 16 macro clock pins, at ss with 5% OCV | at most 3.5 ns | clk 3.387 ns, ring_clk 3.426 ns (3.226 and 3.263 ns without the derate) | `make checks`, run 46 |
| Clock skew at ss with 5% OCV | at most 0.6 ns | clk 0.357 ns, ring_clk 0.308 ns; sign-off's figure 0.340 ns | `make checks` and sign-off, run 46 |
| Register clock-pin slew at tt | at most 150 ps (sign-off) | 139 ps | run 46 sign-off |
| Clock-path slew, every tree pin, both modes, three corners | at most 0.225 ns (SDC) | met at every pin: ss worst clk 0.223 ns (`u_window.u_fix.s9_above[0][28]` clock pin), ring_clk 0.210 ns (`clock_trunk_branch10/A`); macro clock pins at most 0.102 ns; tt 0.139 and 0.130 ns, ff 0.100 and 0.095 ns | `make checks`, run 46 |
| Outline | at most 4,200,000 um2 (2:1 at 45%) | 2,897.9 x 1,448.95 um, 4,198,912 um2, 45.04% starting utilization | run 46 sign-off, `make checks` |
| Pin edges, macro rows and orientation, chains, layers | as planned | all held; release 2.0 holds release 1.2's pins, outline, clock tree, base layers, met4 and met5 (frozen) | `make check`, CI, release 2.0 sign-off |
| Signal layers | met1 to met4 | no signal wire on met5 | run 46 sign-off |
| Static IR drop | at most 3% per rail | 0.045% (0.81 mV) | run 46 sign-off |
| Power, workload | | 118.4 mW, of which clock 14.6 mW | run 46 sign-off |
| Latency | at most 536 cycles | 530 cycles | bench `test=workload`, both releases |
| Throughput | no stall over full frames | 0 stall cycles | bench `test=workload`, both releases |
| Size | about 38,000 placed cells | 33,298 synthesized (33,304 for 2.0), 46,757 placed with 801 spare instances | run 46 sign-off |
| DRC | no violation | 0 | run 46, both sign-offs |
| LVS | clean | clean | run 46, both sign-offs |
| Antennas | no violation | 0 | run 46, both sign-offs |
| Timing model against flat timing, every port group, ss and ff | within 20 ps (project's check) | largest difference -0.005 ns at ss, +0.004 ns at ff, for release 1.2 (run 46 views) and for release 2.0 (run 60 views, its own models) | `make model-compare` and `make eco-model-compare` |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches, both releases | CI and sign-off |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20, both releases | CI and sign-off |

### Release 1.2 against release 1.1

Release 1.1 is run 40, release 1.2 is run 46. Slacks are sign-off's.

| Figure | 1.1 | 1.2 |
|---|---|---|
| WNS func, ss / tt / ff (ns) | +0.591 / +3.871 / +4.442 | +0.620 / +3.944 / +4.499 |
| TNS, every mode and corner | 0 | 0 |
| Hold func, ss / tt / ff (ns) | +0.304 / +0.129 / +0.054 | +0.256 / +0.133 / +0.055 |
| WNS shift, ss / tt / ff (ns) | +7.459 / +9.718 / +10.705 | +7.428 / +9.716 / +10.713 |
| Hold shift, ss / tt / ff (ns) | +0.353 / +0.129 / +0.054 | +0.343 / +0.134 / +0.055 |
| clk insertion at ss, with / without the derate (ns) | 3.341 / 3.181 | 3.387 / 3.226 |
| clk skew at ss with the derate (ns) | 0.375 | 0.357 |
| clk worst clock-path slew at ss (ns) | 0.222 | 0.223 |
| ring_clk insertion at ss, with / without the derate (ns) | 3.382 / 3.221 | 3.426 / 3.263 |
| ring_clk skew at ss with the derate (ns) | 0.304 | 0.308 |
| ring_clk worst clock-path slew at ss (ns) | 0.205 | 0.210 |
| Utilization (sign-off) | 49.98% | 50.13% |
| Placed cells | 46,043 | 46,757 (801 of them spares) |
| Power, workload | 118.4 mW | 118.4 mW |
| Static IR drop | 0.045% | 0.045% |

### Release 2.0 against release 1.2

| Figure | Value |
|---|---|
| Spares used | `spare_out_and2_0`, `spare_out_and2_1` (one and2_2 per lane) and the diodes `spare_out_diode_2`, `spare_out_diode_4` |
| Spares left | 670 of 672 gates, 86 of 88 diodes, all 41 ties |
| Cells added, removed, resized, moved | 0, 0, 0, 0 (frozen) |
| Nets routed again | 7 (the two usable nets, the two not-saturated nets, the two new nets, the output cluster's tie net) |
| Masks made again | li1, mcon, met1, via, met2, via2, met3 |
| Masks held | every front-end layer (diffusion, poly, wells, implants, licon), via3, met4, via4, met5 |

The requirements' insertion delay is judged by `scripts/clock_insertion.tcl`
from the clock port to every sink, the macro clock pins included, at the slow
corner on the extracted layout, with the SDC's 5% OCV derate. Skew is the
spread of the same derated arrivals. The clock-path slew limit of 0.225 ns is
what sign-off's 150 ps on register clock pins at tt becomes at ss through the
clock buffers' Liberty tables (derived in `doc/implementation.rst`), and
`scripts/clock_slew.tcl` reads it at every pin of both trees: buffers, gates,
register clock pins and the macros' `clk0` and `clk1` pins.

Static IR drop is that of a grid fed at every met5 pin on the die edge, which
is how the block's supplies are given to sign-off; the drop inside the top's
grid comes on top of it, as `doc/integration.rst` sets out.

The plan's figure of about 38,000 placed cells holds for no accepted degree:
synthesis counted 33,245 cells at POLY_DEGREE 2, 41,706 at 3 (49,064 placed)
and 50,317 at 4, so the block is built at degree 2, the smallest that the
requirements accept, and the count cannot come nearer without cutting
function (`doc/specification.rst`, section *Size*).

CI (`.ci/run` with an empty HOME on a clean clone of commit 0db9077, which
also takes release 3.0 through global placement) took 447 s, beside a flow
run.

## Release 3.0

Figures come from run 67 (`make -j2 final views spares eco-synth eco-layout
eco-views compact-signoff` of commit be03f4f in a fresh clone with an empty
HOME, 1 h 36 min): its sign-off run of release 3.0, `signoff run
signoff/sld_decoder_compact.toml`, which ended `SIGNOFF PASS` with 30 checks
passed, the record included (against run 63's recorded figures); `make
compact-checks` on its layout, which failed on `ring_clk`'s insertion only;
and the flow's own final reports. Run 67's layout is run 63's with the slew stage after the ECO,
which routed four write-data nets again (`runs/compact_clock_nets.rst`).
Timing, power and drop figures rest on the macros' typical-only views and are
estimates.

| Target | Specification's figure | Release 3.0, run 67 | Met |
|---|---|---|---|
| Outline | at most 3,175,000 um2 (2:1 at 60%) | 2,515.05 x 1,257.53 um, 3,162,690 um2, 60.13% starting utilization | yes |
| Setup, func, ss / tt / ff | no negative slack | +0.507 / +3.966 / +4.510 ns, TNS 0 | yes |
| Hold, func, ss / tt / ff | no negative slack | +0.321 / +0.139 / +0.053 ns | yes |
| Scan shift at 50 ns, ss setup / ff hold | no negative slack | +8.888 ns / +0.053 ns | yes |
| `clk` insertion at ss with the derate, skew | at most 3.5 ns with more than 74 ps to spare, 0.6 ns | 3.340 ns (160 ps to spare), skew 0.375 ns | yes |
| `ring_clk` insertion at ss with the derate, skew | at most 3.5 ns with more than 74 ps to spare, 0.6 ns | 3.528 ns (28 ps over), skew 0.394 ns | no (insertion) |
| Clock-path slew, every tree pin, both modes, three corners | at most 0.225 ns, 10 ps to spare | `clk` and `ring_clk` 0.200 ns at ss (25 ps to spare), 0.126 ns at tt, 0.092 ns at ff | yes |
| Register clock-pin slew at tt (sign-off) | at most 150 ps | 116 ps | yes |
| Signal slew at the macros' pins (sign-off) | at most 0.75 ns | met; 0.618 ns at worst at ss on the flow's extraction (`din0[7]` of a stack-row macro); 0.82 ns before the slew stage (run 63) | yes |
| Static IR drop | at most 3% per rail | 0.045% (0.81 mV) | yes |
| Power, workload | | 119.7 mW, of which clock 14.9 mW | |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS clean, no antenna violation | yes |
| Timing model against flat timing, ss and ff | within 20 ps (project's check) | -0.007 ns at ss, +0.004 ns at ff | yes |
| Scan shift through every chain, reset state | pass (project's checks) | pass on run 67's netlist | yes |
| Function, coverage, mutants, latency, throughput | as release 2.0 | sign-off's bench, coverage and mutants pass on release 2.0's RTL | yes |

### Release 3.0 against release 2.0

Release 2.0's figures are run 46's, release 3.0's run 67's; slacks are
sign-off's.

| Figure | 2.0 | 3.0 |
|---|---|---|
| Die (um) | 2,897.9 x 1,448.95 | 2,515.05 x 1,257.53 |
| Core (um) | 2,857.5 x 1,428.0 | 2,474.8 x 1,234.9 |
| Centre band, side strips (um) | 506.4, 379 | 313.2, 188 |
| Starting / final utilization | 45.04% / 50.13% | 60.13% / 66.68% |
| Placed cells | 46,757 | 47,525 |
| Wire length | 2,040,880 um | 2,122,098 um |
| WNS func, ss / tt / ff (ns) | +0.620 / +3.944 / +4.499 | +0.507 / +3.966 / +4.510 |
| TNS, every mode and corner | 0 | 0 |
| Hold func, ss / tt / ff (ns) | +0.256 / +0.133 / +0.055 | +0.321 / +0.139 / +0.053 |
| WNS shift, ss / tt / ff (ns) | +7.428 / +9.716 / +10.713 | +8.888 / +10.410 / +11.061 |
| Hold shift, ss / tt / ff (ns) | +0.343 / +0.134 / +0.055 | +0.321 / +0.139 / +0.053 |
| `clk` insertion and skew at ss with the derate (ns) | 3.387 (113 ps to spare), 0.357 | 3.340 (160 ps to spare), 0.375 |
| `clk` worst clock-path slew at ss (ns) | 0.223 (2 ps to spare) | 0.200 (25 ps to spare) |
| `ring_clk` insertion and skew at ss with the derate (ns) | 3.426 (74 ps to spare), 0.308 | 3.528 (28 ps over), 0.394 |
| `ring_clk` worst clock-path slew at ss (ns) | 0.210 (15 ps to spare) | 0.200 (25 ps to spare) |
| Power, workload | 118.4 mW | 119.7 mW |
| Static IR drop | 0.045% | 0.045% |
| Spares | 41 clusters, 672 gates, 88 diodes | 37 clusters, 608 gates, 80 diodes |
| Decap | about 6.5 nF | about 2.9 nF |

Both clocks meet the clock-path limit with 25 ps to spare once every clock
net below the trunk that the global router took out of the box around its
pins is held to that box, as the trunk is (run 63, `runs/compact_clock_nets.rst`);
in run 61 the ECO's route had taken the ring's balance chains round the busy
east end of the band, to 4.395 ns of insertion and 0.532 ns of slew. The ring
clock still misses its insertion by 28 ps: its pin stands at the east end of
the north edge, its west taps lie 2,130 um of band away, and their branches,
with no balance buffer above them, come out 0.3 to 0.35 ns later on the
routed layout than at placement. The macros' pin slew was 0.82 ns at one
`din0` pin in run 63, on a write-data net that the ECO's global route took
round its macro through the farther channel on met1 and met2 (0.224 pF); the
slew stage routes such nets again on met2 and met3 with every other net held,
as release 2.0's change routes its nets.

## Releases 2.1 and 3.1

Both are signed off on run 72's layouts, made from run 68's rebuild of
releases 2.0 and 3.0 (`runs/ring_reset.rst`): `signoff run
signoff/sld_decoder_ring.toml` (release 2.1) and `signoff run
signoff/sld_decoder_compact_ring.toml` (release 3.1) each ended with 31
checks passed, frozen, equivalence with the new netlist and the three faults
included, and failed only on the record check, which had no row for them
yet. Run 73 ran both again with `--record`: each ended `SIGNOFF PASS` with 31
checks passed (the record check not applicable while recording), and
`runs/signoff.csv` holds their figures. With `--release` both ended `SIGNOFF
PASS` with 32 checks, the record included (run 75). `make ring-checks` passes on release 2.1 (scan shift, timing models
against flat timing within -0.005 and +0.004 ns) and fails on release 3.1
only on `ring_clk`'s insertion, which is release 3.0's, since the clock tree
is kept. Timing, power and drop figures rest on the macros' typical-only
views and are estimates.

Release 2.0's slacks are from `signoff run signoff/sld_decoder_eco.toml
--only slack` on run 68's build, and release 3.0's from run 67; slacks are
sign-off's.

| Figure | 2.0 | 2.1 | 3.0 | 3.1 |
|---|---|---|---|---|
| WNS func, ss / tt / ff (ns) | +0.620 / +3.944 / +4.499 | +0.620 / +3.944 / +4.499 | +0.507 / +3.966 / +4.510 | +0.507 / +3.966 / +4.510 |
| Hold func, ss / tt / ff (ns) | +0.343 / +0.134 / +0.055 | +0.343 / +0.134 / +0.055 | +0.321 / +0.139 / +0.053 | +0.321 / +0.139 / +0.053 |
| WNS shift, ss / tt / ff (ns) | +7.428 / +9.716 / +10.713 | +4.596 / +8.321 / +9.857 | +8.888 / +10.410 / +11.061 | +3.939 / +7.969 / +9.596 |
| `clk` / `ring_clk` insertion at ss with the derate (ns) | 3.387 / 3.426 (run 46) | tree kept (frozen check) | 3.340 / 3.528 | 3.340 / 3.528 (`make ring-checks`) |
| Power, workload | 118.4 mW | 118.4 mW | 119.7 mW | 119.7 mW |
| Static IR drop | 0.045% | 0.045% | 0.045% | 0.045% |
| Spares used by the change | | `spare14_inv_1`, `spare14_or2_0`, `spare14_tie` (HI) | | `spare12_inv_1`, `spare12_or2_0`, `spare12_tie` (HI) |
| Nets routed again | | 9 | | 9 |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| Masks made again | | li1, mcon, met1, via, met2, via2, met3 | | li1, mcon, met1, via, met2, via2, met3 |
| Reset blocks the write before the request falls, ss / ff (ns) | | 1.096 / 0.360 | | 1.215 / 0.399 |

The shift setup slack falls because the reset synchronizers are bypassed in
scan mode, so the change puts `ring_rst_n` in front of the shadow's clock
gates, under the reset ports' 12.5 ns bound.

## Releases

| Release | What it is | Built by | Signed off by |
|---|---|---|---|
| 1.2 | release 1.1's function, with spare cells, spare diodes and decap | `make final views spares` into `build/sld_decoder` | `signoff run signoff/sld_decoder.toml` |
| 2.0 | the saturated depth is not usable; metal only on 1.2 | `make eco-source eco-synth eco-layout eco-views` into `build/eco` (from 1.2's final layout) | `signoff run signoff/sld_decoder_eco.toml` |
| 3.0 | release 2.0's function in the compact outline; SIGNOFF PASS (run 80), ring_clk's insertion 23 ps over the requirements' 3.5 ns | `make compact` into `build/compact` (its own floorplan, placement, tree and routing) | `make compact-signoff`: `make compact-checks` and `signoff run signoff/sld_decoder_compact.toml` |
| 2.1 | the ring's reset handling mended; metal only on 2.0 | `make ring-source ring-synth ring-layout ring-views` into `build/ring` (from 2.0's final layout) | `signoff run signoff/sld_decoder_ring.toml` |
| 3.1 | the ring's reset handling mended; metal only on 3.0; ring_clk's insertion as 3.0's | `make ring-compact ring-compact-views ring-compact-spares` into `build/ring/compact` (from 3.0's final layout) | `make ring-checks` and `signoff run signoff/sld_decoder_compact_ring.toml` |

`make -j2 signoff` builds the five from a clean checkout, release 1.2's
flow and release 3.0's side by side at 8 threads each, runs the project's
checks on each (the scan shift on release 2.0's and 2.1's netlists) and the
five sign-off runs one after the other. For the three releases before the
ring change it took 2 h 02 min (run 63); with the ring change it has not
been run as a whole. `make compact-signoff` builds and signs off release 3.0
alone. The
spare list is `build/sld_decoder/spares.csv` (instance, cell, location,
cluster, use) and its picture `runs/spares.png`. Release 2.0's layout,
netlist and GDS are `build/eco/layout/final.odb`, `final.v` and `final.gds`,
and `build/eco/layout/masks.txt` compares its GDS with release 1.2's layer
by layer.

## Hand-off views

`make views` writes release 1.2's views into `build/sld_decoder/views`, and
`make eco-views` writes release 2.0's into `build/eco/views` from its own
final database, with the same scripts and file names. `make ring-views` and
`make ring-compact-views` write those of releases 2.1 and 3.1 into
`build/ring/layout/views` and `build/ring/compact/views`, and `make
ring-views` also writes release 2.1's copy with the free spares marked,
`build/ring/layout/final_marked.odb`. All are part of `make signoff`. The integration notes give how each view was made, what it
leaves out, how the top uses it, and what differs between the releases.

The table compares the views of run 60, before the antenna repair; the
views of runs 79 and 80 were written by the same scripts and not compared.

| View | File | Release 2.0 against release 1.2 (run 60) |
|---|---|---|
| layout | `sld_decoder.gds` | li1 to met3 and their cuts differ (seven masks) |
| abstract | `sld_decoder.lef` | the same pins, shapes and obstructions |
| timing model, one per corner | `sld_decoder_ss_100C_1v60.lib`, `sld_decoder_tt_025C_1v80.lib`, `sld_decoder_ff_n40C_1v95.lib` | the same arcs; clock to output of the depth outputs up to 7.6 ps later at ss, every other arc within 1.2 ps |
| netlist | `sld_decoder.v` | two spare gates and two spare diodes connected, 18 loads moved to two new nets |
| parasitics, one per corner | `sld_decoder_<corner>.spef` | 7 nets with new wiring, 331 others changed by coupling, at most 3.9 fF at ss |
| constraints, one per mode | `sld_decoder_func.sdc`, `sld_decoder_shift.sdc` | another reference register for the port delays, at the same arrival at ss |

Release 2.0's final database, `build/eco/layout/final.odb`, is read back
from its DEF and so carries no dont_touch mark. `make eco-views` also writes
a copy of it, `build/eco/final_marked.odb`,
with the 797 spares that release 2.0 leaves free and their 41 tie nets marked
dont_touch, as in release 1.2's database, for a change made with tools that
repair or resize. Release 2.1's change reads release 2.0's final DEF
instead, as release 2.0's read 1.2's, since it edits named nets and routes
them with every other net held.

## Open points and weaknesses

The antenna repair leaves these open:

- `signoff run --release` was run on releases 1.2, 2.0 and 2.1 (run 79) and
  on release 3.0 (run 80), and not on release 3.1, whose sign-off with
  `--record` passed (run 80).
- Release 3.1's held route routes again a held net that the router names
  beside a changed net (`eco/ring/held_route.tcl`); in run 80 it took
  `net12357`, a signal net beside the tie cell of spare cluster 12, on li1 to
  met3. Releases 2.0 and 2.1 and release 3.0's slew stage run the held route
  without that step, since their routes left no violation.
- Release 3.0's ECO keeps the last detailed route's guides for every net
  that its antenna fallback and antenna buffers do not change
  (`compact/keep_guides.py`). Why the incremental global route there wrote
  clock nets without their routes was not found; release 1.2's ECO, which
  has no trunk guides, does not use the step, and its fallback has not run
  on a layout of the current flow.
- The ECO's antenna buffers have run only in a trial on run 76's database
  (20 buffers, 22 pins to 3, all on clock nets); in runs 77 and 80 the diode
  rounds and the fallback left nothing for them. A clock net that the rounds
  leave over the rule is reported, not mended.
- A spare gate whose input a metal change takes for an antenna is no longer
  free, and adds its input's load to the net; the nearest free input may
  stand tens of microns away (88 and 98 um in the trial).
- The GDS check takes 20 to 40 minutes a layout on one thread, so it is not
  part of CI, whose test is the small layouts of `tests/test_antenna_gds.py`.
- The flow's checker holds each SRAM input to the 0.06 um2 of gate that the
  LEF copy states; on run 76's route stage it flagged five macro inputs that
  the GDS check, which sees the macro's own gates, passed, so the flow
  repairs more than the GDS needs there.

Releases 3.0 and 3.1 are open on the first item below, which stands in
`signoff/pending` with its figure:

- `ring_clk`'s insertion delay on release 3.0 and on release 3.1, whose
  clock tree is release 3.0's: 3.523 ns at ss with the derate on run 80
  (3.528 ns on runs 63, 67 and 72), 23 ps over 3.5 ns and 97 ps over the
  3.426 ns that the margin asks for (skew 0.380 ns, met). Its latest sinks
  are the west taps' branches, with no balance buffer above them, 2,130 um
  of band from the ring's root at the east end of the north edge. Four
  attempts went at it: the trunk's loads (runs 50, 54 and 56) and the routes
  of the clock nets below the trunk (run 63). A trunk plan with fewer stages
  to the west taps was not tried.
- The whole `make -j2 signoff` of the five releases has not been run on the
  current flow from a fresh clone; runs 77 and 80 built the five releases in
  one build folder, stage by stage, as given in the section *Antenna
  repair*.

The items below stand outside what the sign-off command and the project's
checks fail on, and are listed so that integration sees them:

- Releases 1.2, 2.0 and 3.0 keep the two faults of the ring's reset handling
  (`runs/ring_reset.rst`).
- In releases 2.1 and 3.1 a write with no transfer outstanding is refused
  only when `ring_rst_n` falls 8.302 ns (2.1) or 9.420 ns (3.1) or more
  before the edge at ss, while the cleared shift register reaches the shadow
  from 0.6 ns before it. In that window the shadow can take a partly cleared
  copy. The reset has cleared the valid bit and the request, so no transfer
  or reload carries it, but the shadow then holds a value that nobody wrote
  until the next write.
- With a transfer outstanding, the write enable is blocked 1.096 ns (2.1)
  and 1.215 ns (3.1) before the request falls at ss, and 0.360 and 0.399 ns
  at ff, with the 5% derate (`eco/ring/race.tcl`, run 72); tt was not timed.
- The bench run `ring_reset` never sees the cancelled outcome (the next frame
  on the old configuration), because the pixel side's request synchronizer
  still shows the request when the take comes. It observes the write at the
  reset's first edge, but not those at its other edges. Its error count of 5
  crosses on the count's three low bits only, so a ring reset on the upper
  five synchronizers alone would not be seen. The acknowledge synchronizer,
  also taken off the ring reset, has no fault patch and no test that sees it.
- In shift the reset synchronizers are bypassed, so `ring_rst_n` reaches the
  shadow's clock gates through the change: the worst shift setup slack at ss
  is now that path under the reset ports' 12.5 ns bound, +4.596 ns on
  release 2.1 and +3.939 ns on release 3.1 (flow's final reports, run 72).

- The clock-path limit is met with little margin: the worst pin, a register
  clock pin of the fix unit, reads 0.223 ns at ss against 0.225 ns, and the
  trunk's band runs 5 ps or more below it. The band runs of both trunks are
  planned at 0.18 fF/um and come out at about 0.2 fF/um, and a run's coupling
  follows the signal wires that the ECO's routing lays beside it: release
  1.2's first build lost the limit that way (0.232 ns, run 43). Planning the
  band at its extracted figure adds an express stage, about 0.2 ns, to the
  far `ring_clk` taps (`runs/eco_clock_twin.rst`).
- `ring_clk` meets 3.5 ns of insertion by 74 ps with the derate, 44 ps less
  than release 1.1, since its pin stands at the east end of the north edge
  and its farthest sinks lie about 3 mm away.
- The ECO takes the antenna rounds' estimate diodes off the trunk's nets
  before detailed routing and leaves the judgement to the checker after it;
  a trunk net that truly broke the rule would then be reported, not mended.
- Release 2.0 uses the output cluster's spare diodes, which sit on the
  cluster's tie net; a change elsewhere can use only the diodes of tie nets
  that it routes anyway, or lift its net to a higher layer near the gate,
  which `eco/held_route.tcl` does not do. The tie net of a used cluster is
  routed again whole.
- Release 2.0's database is read back from its DEF, not written from release
  1.2's database, so its spares carry no dont_touch mark. The mark is on the
  copy that `make eco-views` writes, which the next change must start from.
- The spare mix has no flop: a change that needs a register needs new base
  layers.
- The ECO's antenna fallback gives a net that its rounds leave over the rule
  the clock nets' layers for one more route; it has run on one net (run 39).
- The balancing after the tree is set on placement estimates and the ECO
  takes balance buffers out again on the extracted wires, so the routed
  arrivals are not what the clock stage prints.
- DRC ran without the density rules (sign-off: "density was not checked"),
  and the macros are black boxes to DRC and LVS.
- The netlist comparisons ran with `scan_en` at 0 and do not compare the
  `scan_out` ports; the scan shift simulation covers the chains of both
  releases.
- Power comes from activity without cell delays, so glitch power is left
  out, and the macros' power is what their typical Liberty view states. The
  decap's capacitance is an estimate from gate oxide alone.
- The timing models were compared with flat timing at ss and ff in
  functional mode only, and the abstract has not been tried in a top flow.
- The flow's ECO removes every signal wire and routes the whole design
  again, about 25 minutes on 8 threads. Release 2.0's change routes only its
  nets, in a scratch session with every other net held, which the flow's
  own ECO does not use.

## Repository

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, number formats, row buffers, flush, fix, steppers, configuration, resets, clocks, revision 2.0 |
| `doc/interface.rst` | ports, stack and depth formats, ring commands and fields, status, where requests meet |
| `doc/implementation.rst` | floorplan, pins, power grid, clock trunk, flow stages, spare cells and decap, the metal-only change, with sizes and margins derived |
| `doc/integration.rst` | the hand-off views and how the top uses them, the releases and the spare cells |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `rtl/` | SystemVerilog, one module per file; `sld_decoder` is the top |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench (eleven runs; release 2.1's patch adds a twelfth) |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and the SDC by mode |
| `eco/` | release 2.0: the patches to the RTL, model and bench, the layout change's scripts, and the make fragments |
| `eco/ring/` | releases 2.1 and 3.1: the patches to the RTL, bench and design file, the fault patches, the layout change's script, its timing and reset-race reports, and the make fragment |
| `compact/` | release 3.0: its make fragment and the scripts of the stages whose numbers differ, each of which runs release 1.2's script with named texts replaced, and the route guides of the trunk and of the clock nets below it |
| `scripts/` | the project's own checks (scan shift, reset state, clock insertion and skew, clock slew, outline) |
| `signoff/` | the sign-off configurations of the five releases, the specification's limits of both outlines and the open items (`pending`) |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/sld_decoder.toml` (release 1.2),
`signoff run signoff/sld_decoder_eco.toml` (release 2.0), `signoff run
signoff/sld_decoder_compact.toml` (release 3.0), `signoff run
signoff/sld_decoder_ring.toml` (release 2.1) and `signoff run
signoff/sld_decoder_compact_ring.toml` (release 3.1) signs a release off. It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout (with its Python module, for the GDS antenna check and its tests), Magic and Netgen, Python 3 with pytest and numpy,
GNU patch, and the sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros) in
`$PDK_ROOT`.

## Use

| Command | Work |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the model's tests, the benches of releases 2.0 and 2.1 on their patched copies, the flow of releases 1.2 and 3.0 through global placement with their checks, and `signoff run --early` on both placed databases |
| `make place` | kit set-up, synthesis, floorplan, grid, scan flops, placement with the spare cells |
| `make final views spares` | clock trees, routing, GDS, the hand-off views, the spare list and picture (release 1.2) |
| `make eco-source eco-synth eco-layout eco-views` | release 2.0: the patched copy, its synthesis, the metal-only change of release 1.2's final layout, and its views |
| `make checks` | the project's own checks on release 1.2's layout: scan shift, reset state, clock insertion and skew, clock-path slew, outline, timing model against flat timing; and the timing model against flat timing of release 2.0 |
| `make compact` | release 3.0: synthesis netlist of release 2.0, compact floorplan, placement, tree, routing, ECO, slew stage, final layout, views and spare list into `build/compact` (about 64 minutes on 8 threads in run 63, beside release 1.2's flow) |
| `make compact-report` | release 3.0 at placement: size, timing, placement picture, a global route before any tree and its hottest gcells |
| `make compact-checks` | the project's own checks on release 3.0's layout, with the 60% outline target |
| `make compact-signoff` | release 3.0 alone: its flow, its checks and its `signoff` run |
| `make ring-source ring-synth ring-layout ring-views` | release 2.1: the patched copy, its synthesis, the metal-only change of release 2.0's final layout with its timing and reset-race reports, and its views (about 5 minutes at 4 threads for the layout change) |
| `make ring-compact ring-compact-views ring-compact-spares` | release 3.1: the same change on release 3.0's final layout, its views and spare list |
| `make ring-checks` | the project's own checks on releases 2.1 and 3.1: scan shift and timing model against flat timing on 2.1, and release 3.0's checks on 3.1 |
| `make -j5 antenna-gds` | the antenna rule on each release's GDS with the macros' and cells' own layout, five at once, each report in its release's folder as `antenna_gds.txt` (about 40 minutes a layout) |
| `make -j2 signoff` | the five releases from a clean checkout, the project's checks, the GDS antenna check and the five `signoff` runs (plain `make signoff` runs the two flows one after the other) |

`build/` holds every result and is never committed.
