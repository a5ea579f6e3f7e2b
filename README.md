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

The sign-off command ended `SIGNOFF PASS` on the layout of run 21
(`runs/eco_rounds.rst`, figures in `runs/signoff.csv`), but the block is
**not signed off** on two items of the project's own checks, which stand in
`signoff/pending` until they pass. The insertion delay is now judged as the
requirements state it, at ss with the SDC's 5% OCV derate, and run 21 reads
3.642 ns (`clk`) and 3.660 ns (`ring_clk`) against 3.5 ns. The SDCs now hold
every clock pin to a clock-path slew of 0.225 ns, and run 21 has 587 tree pins
over it at ss, the worst at 0.636 ns (`runs/clock_redesign.rst`, run 23).

The RTL is frozen at commit 7ef81a7. Later RTL changes need a reason from a
report, a review or a failing test. Timing flat across a hierarchy does not
apply, since the block is one flat level.

## Targets and results

Figures come from the sign-off run on the layout of run 21 unless another
source is named. Timing and power figures involve the macros' typical-only
view, with its 10% derate, and are estimates.

| Target | Specification's figure | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | 12.5 ns | WNS +0.617 ns, TNS 0 (func); +4.048 ns at tt, +4.557 ns at ff | run 21 sign-off |
| Hold with 50 ps uncertainty | no negative slack | +0.065 ns at ff_n40C_1v95, +0.151 at tt, +0.269 at ss (func) | run 21 sign-off |
| Scan shift at 50 ns | no negative slack | setup +7.307 ns at ss, hold +0.065 ns at ff | run 21 sign-off |
| Port budgets (5.0, 5.6, 25 ns) and drivers | as in the limits | sdc and constrained checks pass; port skew 0.163 ns | run 21 sign-off |
| Clock insertion delay, every sink and the 16 macro clock pins, at ss with 5% OCV | at most 3.5 ns | clk 3.642 ns, ring_clk 3.660 ns (3.468 and 3.486 ns without the derate): **missed** | `make checks`, run 23 |
| Clock skew at ss with 5% OCV | at most 0.6 ns | clk 0.383 ns, ring_clk 0.316 ns; sign-off's figure 0.339 ns | `make checks`, run 23; sign-off, run 21 |
| Clock-pin slew at tt | at most 150 ps (sign-off) | 128 ps | run 21 sign-off |
| Clock-path slew, every tree pin, every corner and mode | at most 0.225 ns (SDC) | 420 clk and 167 ring_clk pins over at ss, worst 0.636 ns: **missed** | `make checks`, run 23 |
| Outline and starting utilization | 2:1 at 45% | 2,897.9 x 1,448.95 um (2.000), 45.04% | `make checks`, CI |
| Pin edges, macro rows and orientation, chains, layers | as planned | all held | `make check`, CI |
| Signal layers | met1 to met4 | no signal wire on met5 | run 21 sign-off |
| Static IR drop | at most 3% per rail | 0.045% (0.81 mV) | run 21 sign-off |
| Power, workload | | 117.2 mW, of which clock 13.3 mW | run 21 sign-off |
| Latency | at most 536 cycles | 530 cycles | bench `test=workload` |
| Throughput | no stall over full frames | 0 stall cycles | bench `test=workload` |
| Size | about 38,000 placed cells | 33,298 synthesized, 45,977 placed (POLY_DEGREE 2), 49.9% utilization | run 21 sign-off |
| DRC | no violation | 0 | run 21 sign-off |
| LVS | clean | clean | run 21 sign-off |
| Antennas | no violation | 0 | run 21 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | CI, commit f43df05 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | CI, commit f43df05 |

The requirements' insertion delay is judged by `scripts/clock_insertion.tcl`
from the clock port to every sink, the macro clock pins included, at the slow
corner on the extracted layout, with the SDC's 5% OCV derate. Skew is the
spread of the same derated arrivals. The sign-off command reports the mean
arrival at the port registers (clk 3.291 ns and ring_clk 3.375 ns at ss in
run 21) and does not judge it against 3.5 ns.

Static IR drop is that of a grid fed at every met5 pin on the die edge, which
is how the block's supplies are given to sign-off; the drop inside the top's
grid comes on top of it.

Synthesis counted 33,245 cells at degree 2, 41,706 at 3 and 50,317 at 4
(`runs/first_placement.rst`), so degree 2 is the nearest to the planned
38,000 placed cells. `make signoff` from a clean clone of commit 6a7ee15
rebuilt every result and ended `SIGNOFF PASS` in 1 h 22 min (run 22,
`runs/clean_rebuild.rst`), with the same figures as run 21 and its record
check matching `runs/signoff.csv`. CI took 350 s (`.ci/run` with an empty HOME on a clean
clone of commit 6a7ee15, beside a flow run on the same machine).

## Open points and weaknesses

These stand outside what the sign-off command and the project's checks fail
on, and are listed so that integration sees them:

- The clock insertion delay and the clock-path slew miss their targets on
  the layout of run 21 (see above and `signoff/pending`).
- DRC ran without the density rules (sign-off: "density was not checked"),
  and the macros are black boxes to DRC and LVS.
- The netlist comparisons ran with `scan_en` at 0 and do not compare the
  `scan_out` ports; the scan shift simulation covers the chains.
- Power comes from activity without cell delays, so glitch power is left
  out, and the macros' power is what their typical Liberty view states.
- The ECO removes every signal wire and routes the whole design again, which
  takes about 25 minutes on 8 threads; routing only the changed nets did not
  converge (run record *First sign-off run*).

## Repository

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification: units, pipeline, number formats, row buffers, flush, fix, steppers, configuration, resets, clocks |
| `doc/interface.rst` | ports, stack and depth formats, ring commands and fields, status, where requests meet |
| `doc/implementation.rst` | floorplan, pins, power grid, clock trunk, flow stages, with sizes and margins derived |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `rtl/` | SystemVerilog, one module per file; `sld_decoder` is the top |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench (eleven runs) |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and the SDC by mode |
| `scripts/` | the project's own checks (scan shift, reset state, clock insertion and skew, clock slew, outline) |
| `signoff/` | the sign-off configuration, the specification's limits and the open items (`pending`) |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/sld_decoder.toml` signs the block
off. It also needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, Python 3 with pytest, the sky130A
PDK (sky130_fd_sc_hd and sky130_sram_macros) in `$PDK_ROOT`.

## Use

| Command | Work |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the model's tests, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | kit set-up, synthesis, floorplan, grid, scan flops, placement |
| `make final views` | clock trees, routing, GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | the project's own checks on the built layout |
| `make signoff` | everything from a clean checkout to GDS, then the project's checks and the whole `signoff` run (1 h 22 min, run 22) |

`build/` holds every result and is never committed.
