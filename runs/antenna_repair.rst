Antenna repair: diodes counted by their diffusion alone
=======================================================

The five releases' GDS files broke the technology LEF's partial antenna rule
on nets that ``check_antennas`` in the flow and in sign-off passed. Each such
net that this record reads has a long wire on one layer into a small gate
and antenna diodes beside that gate.

Cause
-----

The kit's cell LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` both
``ANTENNADIFFAREA 0.434700`` and ``ANTENNAGATEAREA 0.434700``. The cell's
layout has no gate: read from the kit's GDS, its diff is 0.4347 um2 and it
has no poly. The checker adds a diode's gate area to the gates that its
metal reaches, so each diode lowered the ratio that it had been put there to
meet, and the repair's rounds ended on nets that read clean. It is the only
input pin of the library with both areas.

Read on run 76's route-stage database of release 1.2 (the flow of commit
495f1d0, rebuilt from an empty build folder) with ``check_antennas -net
-verbose``, net ``net12864`` (``place12864``, a clkbuf_4, drives
``u_window.u_fix.s9_above[0][49]``'s D pin, an sdfxtp_1 of 0.159 um2, across
425 um; ``ANTENNA_1188`` stands beside the flop) gave a met3 side-area ratio
of 1,143 against a limit of 3,092. The GDS check below gave 4,268 against
the same 3,092 on the GDS streamed from that database; 4,268 x 0.159 /
(0.159 + 0.4347) is 1,143. On release 3.0's route-stage database of run 76,
``net12432`` (a buf_6 to ``u_ring.shift_register[0]``'s D pin across 630
um) carried eleven diodes and read 193 against 5,047.

Change
------

* ``flow/kit.sh`` leaves the diode's ``ANTENNAGATEAREA`` out of the run-time
  copy of the cell LEF, and stops unless exactly that line is gone and the
  diffusion area stays. Given a kit LEF without the line, it stopped ("0
  removed").
* ``build/kit/kit.done`` holds the hash of every copied file, and the keys of
  every stage that reads the LEF (the floorplans of releases 1.2 and 3.0, the
  ECO, held-route and database steps of releases 2.0, 2.1 and 3.1, and
  release 3.0's slew stage) include it, so a change of the copy remakes them.
* ``flow/eco.tcl``: a gate that the ECO's antenna rounds leave over the rule
  gets a buffer beside its pin (buf_8, or buf_16 where the ratio is over four
  times the limit), and the long wire then ends on the buffer's larger input;
  clock nets are left to the diode rounds. Two such rounds at most.
* ``eco/held_route.tcl`` (releases 2.0, 2.1 and 3.1, and release 3.0's slew
  stage): a changed net that is over the rule by more than 5% takes the
  nearest free input of a spare gate on a tie net that the step routes, in
  place of a spare diode, since a diode raises the limit by only about 174.
  Five rounds at most.
* ``compact/global_route.tcl``: after the antenna rounds the placement is
  legalized again and the moved cells' nets routed anew, since two diodes
  stood beside padded cells in run 77 and the placement check stopped the
  stage.
* ``scripts/antenna_gds.py`` with ``scripts/antenna_gds.drc``: the GDS
  check, ``make -j5 antenna-gds`` for the five releases.

The GDS check
-------------

KLayout reads the GDS with every cell's and macro's drawn layout. A gate is
poly over diff, a diffusion is diff outside poly, and pin shapes count as
metal. The nets are formed layer by layer, so that the check of a layer
sees the connections up to that layer only, and a driver's or diode's
diffusion counts from the layer that joins it. On each routing layer the
side area (perimeter times the LEF's ``THICKNESS``) over the gate area is
held to the LEF's ``ANTENNADIFFSIDEAREARATIO``, and on each cut layer the cut
area to ``ANTENNADIFFAREARATIO``, both functions of that diffusion. The DEF
and LEF name each row's pins and net. One GDS takes about 40 minutes on one
thread.

``tests/test_antenna_gds.py`` (CI) draws a kit inverter with a met1 wire on
its input. 400 um breaks the met1 rule (1,132 against 400, the value by
hand), 50 um does not, a diode joined on met1 protects the 400 um wire, a
diode that only met2 joins does not, and a layout without the layers cannot
pass (status 2).

On run 76's route-stage GDS of release 1.2 the check found 17 nets: 5 on
met3 (the two ``s9_above`` D pins, ``place12870/A``, a clock gate's SCE and
the trunk net ``clock_trunk_repeater0_clk``) and 12 on met4 (SRAM ``dout1``
nets into mux2_1 inputs, whose limit of 4,869 credits the macro's own
driver). ``check_antennas`` on the same database with the diode's gate area
taken out of the database's model (``createDefaultAntennaModel`` in a
scratch session) found 22: those 17 and five SRAM input pins, whose gate the
LEF copy states as 0.06 um2.

Trials
------

All on run 76's databases, in scratch folders, with the diode's gate area
taken out.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - global-route stage of release 1.2 from run 76's repair database, as committed
     - 605 violations; 264 jumpers for 247 nets, then 2,825 diodes in five rounds (2,242 with the kit's model); 6 left on the global routes
   * - the same with jumpers only in five rounds, then diodes
     - the jumpers stopped at 372 violations after the first round; stopped
   * - the buffer rounds of ``flow/eco.tcl`` on release 1.2's route-stage database
     - 22 pins, 20 buffers (buf_8) in one round; 3 pins left, all on clock nets, which the rounds leave to diodes
   * - ``eco/held_route.tcl`` with ``net12864``, ``net12859`` and ``spare10_tie_lo`` as the changed nets
     - both over the rule after routing (1.24 and 1.31 times the limit); one spare input each (``spare10_o21ai_0`` A1 and A2, 88 and 98 um away); no violation after one round

Run 77: releases 1.2, 2.0 and 2.1 made again
--------------------------------------------

``make -j2 final spares eco-synth eco-layout compact-final compact-spares``
of commit 1bc3837 from an empty build folder (the machine had been
replaced), then ``make ring-layout``; release 3.0's global-route stage of
commit c5a3c8a. The kit's copy changed, so every stage from the floorplan
on ran again; placement and the clock tree do not read antenna values.

* Release 1.2's global-route stage found 605 violations on the global
  routes and, with 264 jumpers and diodes in five rounds, left 6. Its ECO,
  which routes every net again, left 0 after its fourth diode round on the
  detailed routes; the fallback and the buffer rounds had nothing to do.
* Release 2.0's held route found ``_22144_`` over the rule at
  ``spare_out_and2_0/B`` by 1.10 and ``net10806`` at ``spare_out_and2_1/A``
  by 1.90, took ``spare_out_mux2_0/A0`` and ``spare_out_mux2_1/A0`` (1.4 and
  3.8 um away), and left none; ``masks.py``: only li1 to met3 changed, and
  every cell stands where it stood.
* Release 2.1's change: the same spares as before (``spare14_inv_1``,
  ``spare14_or2_0``, ``spare14_tie``), 9 nets, none over the rule.
* Release 3.0: the global-route stage stopped on the placement check (two
  diodes beside padded cells); commit c5a3c8a legalizes after the antenna
  rounds. Its ECO then left one SRAM ``din0[26]`` pin over the rule after
  the rounds, and the fallback's route stopped on DRT-0218 (guides not
  connected to their pins, on clock nets); commit 1ea0314 gives that route
  the trunk's guides. The ECO was started again from the route stage and had
  not ended when this record was written.

The GDS check (``make build/sld_decoder/antenna_gds.txt`` and the same for
``build/eco/layout``; ``scripts/antenna_gds.py`` directly for
``build/ring/layout``) found 0 nets over a limit on each of the three GDS
files. Before the change, the same check on run 76's route-stage GDS of
release 1.2 had found 17 (section *The GDS check*).

Run 78: sign-off
----------------

``signoff run signoff/NAME.toml -j 3 --record`` on run 77's layouts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``signoff/sld_decoder.toml`` (release 1.2)
     - ``SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; antenna, DRC and LVS clean; 18 figures written to ``runs/signoff.csv``
   * - ``signoff/sld_decoder_eco.toml`` (release 2.0)
     - ``SIGNOFF PASS sld_decoder_eco: 31 passed; not applicable: rebuilt, levels, record``; frozen against release 1.2's new database and the fault included
   * - ``signoff/sld_decoder_ring.toml`` (release 2.1)
     - not finished in run 78; run again in run 79 (below)
   * - releases 3.0 and 3.1
     - not run: no layout from this flow

Release 1.2's sign-off figures against run 46's: setup at ss +0.622 ns
(+0.620), hold at ff +0.059 ns (+0.055), 47,792 placed cells (46,757),
118.5 mW (118.4), IR drop 0.045% (0.045%).

Run 79: release 2.1's sign-off, views and checks on run 77's layouts
--------------------------------------------------------------------

* ``signoff run signoff/sld_decoder_ring.toml -j 3 --record --out
  build/signoff/sld_decoder_ring``: ``SIGNOFF PASS sld_decoder_ring: 31
  passed; not applicable: rebuilt, levels, record``, in 3,026 s to the
  mutants; antenna, DRC and LVS clean, frozen against release 2.0. Its
  figures in ``runs/signoff.csv``: setup +0.622 ns, hold +0.059 ns, 118.5
  mW, 33,304 synthesized cells; IR drop 0.04% on each rail.
* ``make build/ring/layout/antenna_gds.txt``: 0 nets over a limit, as the
  script had found in run 77.
* ``make views eco-views ring-views``: the hand-off views of releases 1.2,
  2.0 and 2.1, one mode or corner a session.
* ``make checks`` on release 1.2 and the scan shift on release 2.0's netlist
  (``make -f flow/checks.mk scan-shift SCAN_NETLIST=build/eco/layout/final.v
  CHECK_WORK=build/checks/eco``): all pass. Scan shift: 8 chains, 0
  mismatches, on both netlists. Reset state: pass. Insertion at ss with the
  5% derate: clk 3.384 ns, ring_clk 3.463 ns (limit 3.5), skew 0.348 and
  0.339 ns (limit 0.6). Clock-path slew at ss: clk 0.221 ns, ring_clk 0.214
  ns (limit 0.225), none over at any corner. Outline 2,897.90 x 1,448.95 um
  at 45.04%. Timing models against flat timing, releases 1.2 and 2.0: every
  group within 0.020 ns, largest -0.004 ns at ss and +0.003 ns at ff.

Run 80: releases 3.0 and 3.1 made again
---------------------------------------

On run 77's build folder: ``make compact-final compact-spares`` of commit
1287958 from the route stage, then ``make -j2 ring-compact`` with the
held-route files of commit 1981c46.

* Release 3.0's ECO: four diode rounds on the detailed routes (215, 22, 7
  and 4 violations; 907, 149, 67 and 33 diodes) left one pin over the rule,
  ``din0[26]`` of ``u_window.u_fixed_row.u_pair1_lane1.u_macro`` on
  ``net14618``. The fallback's route stopped on DRT-0218 for 75 clock nets
  below the trunk with the flow of commit 1ea0314: after the
  ``read_guides`` of the rounds, its incremental global route had written
  only their pin gcells (90 nets with guides not joined up, by a
  connectivity count of the guide file), though none of their pins had
  changed. With commit 1287958 every net but ``net14618`` kept the last
  detailed route's guides (``keep_guides: 43656 nets keep their guides, 1
  take new ones``); the route ended with 0 violations, one more round put 4
  diodes on the one net still over, and the next found none. The antenna
  buffers had nothing to do.
* Release 3.0's slew stage routed 4 nets again, none over the rule; 4,750
  diodes with the 80 spare diodes, 48,972 placed cells. Flow's final
  reports, func ss / tt / ff: setup +0.457 / +3.869 / +4.461 ns, hold
  +0.338 / +0.144 / +0.069 ns; shift setup +8.926 ns at ss.
* ``signoff run signoff/sld_decoder_compact.toml -j 3 --record``:
  ``SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: frozen,
  rebuilt, levels, record``; setup +0.457 ns, hold +0.054 ns, 119.8 mW, IR
  drop 0.04% on each rail. ``make build/compact/antenna_gds.txt``: 0 nets
  over.
* ``make compact-checks``: scan shift, reset state, clock-path slew (clk
  0.200 ns, ring_clk 0.197 ns at ss) and the timing models against flat
  timing (-0.006 ns at ss, +0.004 ns at ff) pass; the clock-insertion check
  fails on ``ring_clk``, 3.523 ns at ss with the derate (clk 3.364 ns, skew
  0.376 and 0.380 ns), the item open in ``signoff/pending``.
* Release 3.1's held route, with release 2.0's script, left one met1
  spacing violation between ``spare12_tie_lo`` (the tie net that the change
  routes again) and the held ``net12357`` after 64 iterations and stopped.
  Freeing the held net inside the same session and routing it after a
  second global route stopped on DRT-0215 and DRT-0218 (its pins not covered
  by its guides). ``eco/ring/held_route.tcl`` run by
  ``eco/ring/held_sessions.sh``: the first session wrote ``net12357`` to
  ``freed_nets.txt`` and stopped, the second routed it with the nine changed
  nets with 0 violations and no net over the antenna rule; ``masks.py``:
  only li1 to met3 changed and every cell stands where it stood. Flow's
  final reports: func as release 3.0's, shift setup +4.339 / +8.205 / +9.762
  ns. ``eco/ring/race.tcl``: the blocking input rises 1.204 ns (ss) and
  0.396 ns (ff) before the request falls; with nothing outstanding a write
  is refused when ``ring_rst_n`` falls 9.597 ns or more before the edge at
  ss.
* ``signoff run signoff/sld_decoder_compact_ring.toml -j 6 --record``:
  ``SIGNOFF PASS sld_decoder_compact_ring: 31 passed; not applicable:
  rebuilt, levels, record``, frozen against release 3.0's new database;
  setup +0.457 ns, hold +0.054 ns, 119.8 mW, IR drop 0.04%.
  ``make build/ring/compact/antenna_gds.txt``: 0 nets over.
* ``signoff run signoff/sld_decoder_compact.toml --release -j 4``:
  ``SIGNOFF PASS sld_decoder_compact: 31 passed; not applicable: frozen,
  rebuilt, levels``, the record included.
* ``make ring-checks``: release 2.1's scan shift and models (-0.004 ns at
  ss, +0.003 ns at ff) pass; release 3.1's checks pass but for ``ring_clk``'s
  insertion, 3.523 ns at ss, as release 3.0's (skew 0.381 ns).
* ``make compact-views ring-compact-views ring-compact-spares``: views and
  spare lists of releases 3.0 and 3.1 (release 3.1: 686 spares free, 2
  used).
* Run 79 (same session): ``signoff run --release`` of releases 1.2, 2.0 and
  2.1 on run 77's layouts, ``SIGNOFF PASS`` with 30, 32 and 32 checks.
* CI, ``.ci/run`` on a clean clone of commit be3afe7 with an empty HOME at
  nice 19 beside the flows: passed in 896 s.
