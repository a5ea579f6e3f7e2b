Releases 2.1 and 3.1: the ring's reset handling mended in metal
===============================================================

Releases 2.0 and 3.0 carried two faults of the control ring's reset
handling. A write command sampled while the ring's synchronized reset was
active copied the cleared shift register into the shadow, and with a
transfer held off in the freeze window the pixel side then took that
all-zero copy. The ring-side synchronizers of the pixel-side status, error
count and reload level took the ring reset, so the first two accepted
commands after ``ring_rst_n`` read them as 0, and a write there was taken
while the pixel side still held its reload level. Release 1.2 has the same
ring and the same faults.

Cause and mend
--------------

``write_taken`` was ``command_write & ~busy``. In reset the request and
both synchronized levels are 0, so ``busy`` is 0 and the shadow, which has
no reset, loaded on every write command. ``eco/ring/rtl.patch`` qualifies
``write_taken`` with the synchronized ring reset and takes the ring reset off
the four ring-side synchronizers of pixel-side levels (acknowledge, reload,
the three status bits and the eight Gray count bits). The acknowledge
synchronizer has the same cause; with resets of legal length its effect is
not seen at the ports.

The bench run ``ring_reset`` (``eco/ring/bench.patch``) covers both faults
in one run, since the bench allows twelve. It writes during a held-off
transfer with n = 0 to 7 idle cycles before row 1, the ring reset 1.2 to 5
ns before the write edge and the take 2 to 20 ns after it, with three
control cases; it captures the status at the third to seventh edge after a
ring reset, and writes and captures after a ring reset inside ``rst_n``.

.. list-table:: Bench run ring_reset
   :header-rows: 1

   * - RTL
     - Result
   * - release 2.0
     - BENCH FAIL, 16,414 errors: "next frame row 0 beat 0 lane 0: depth 0, expected 10922 (B) or 21845 (A)" in all eight write cases; 0x0000 at the third and fourth edges; ``busy`` 0 and the write taken with ``rst_n`` low
   * - with ``eco/ring/rtl.patch``
     - BENCH PASS, every case on the written configuration; the twelve runs in 67 s (sign-off's bench)
   * - fault ``write_in_reset``
     - caught: the eight write cases fail
   * - fault ``status_reset``
     - caught: 30 errors, status checks only

On the patched copy coverage is 100% of lines and 99.66% of branches, and
mutants 30 of 30 and 20 of 20 (``signoff run
signoff/sld_decoder_ring.toml --only coverage,mutants,faults``). The
four-state reset check passes on it. Synthesis gave 33,312 cells, 8 more
than release 2.0.

Netlist edit
------------

Synthesis maps ``write_taken`` as a nor4 of the request, the two
synchronized levels and the inverted write command, which drives the
shadow's 17 clock gates across the die and the request's next state. An AND
at the nor4's output would have routed that 18-load net again, so
``eco/ring/metal.tcl`` ORs the inverted write command with the inverted
synchronized reset in front of the nor4 instead, on a spare inverter and OR
gate of one cluster. The 26 synchronizer registers keep their cells and have
their reset pins tied to the HI output of the nearest cluster's tie cell.
The changed nets are routed on met1 to met3 with every other net held, as in
release 2.0.

.. code-block:: text

   release 2.1 (on release 2.0, run 72)
   metal: reset tap net15432, 1 buffers below the reset's source, a pin 84.5 um from spare14_inv_1
   metal: _41001_/D now on eco_write_blocked = net15339 | ~net15432
   metal: 26 synchronizer resets tied to spare14_tie/HI at (1787.56, 856.80), 172.7 um from their centre
   held_route: 42927 nets held with 648690 shapes, 9 nets to route
   release 3.1 (on release 3.0, run 72)
   metal: reset tap net12320, 4 buffers below the reset's source, a pin 54.4 um from spare12_inv_1
   metal: _41009_/D now on eco_write_blocked = _22099_ | ~net12320
   metal: 26 synchronizer resets tied to spare12_tie/HI at (1338.60, 709.92), 80.0 um from their centre
   held_route: 43542 nets held with 702074 shapes, 9 nets to route

No changed net broke the antenna rule, so no spare diode was used, and
``eco/masks.py`` found only li1 to met3 changed, with every cell in place.

Reset timing at the enable gate
-------------------------------

The RTL mend holds in zero-delay simulation. On the layout, the synchronized
reset reaches the blocking input through the reset tree, and the request,
which the same reset clears, reaches the nor4 through its register. With a
transfer outstanding the write enable stays low only if the blocking input
rises first. ``eco/ring/race.tcl`` times the fall of ``ring_rst_n`` to both
inputs, in a session with its own clock, the synchronizers' clear arcs
enabled and the 5% derate:

.. list-table:: Blocking input against the request's fall (ns after ring_rst_n falls)
   :header-rows: 1

   * - Run, release
     - Reset tap
     - ss: blocked at the latest / request falls at the earliest / margin
     - ff: blocked / request / margin
   * - 70, 2.1
     - net12840, nearest centroid, 2 buffers deep
     - 3.230 / 3.909 / +0.679
     - 1.113 / 1.329 / +0.216
   * - 70, 3.1
     - net12319, nearest centroid, 5 buffers deep
     - 4.537 / 4.812 / +0.274
     - 1.610 / 1.657 / +0.048
   * - 72, 2.1
     - net15432, shallowest within 120 um, 1 deep
     - 2.824 / 3.921 / +1.096
     - 0.974 / 1.334 / +0.360
   * - 72, 3.1
     - net12320, shallowest within 120 um with no wire above met3, 4 deep
     - 3.602 / 4.817 / +1.215
     - 1.261 / 1.659 / +0.399

With nothing outstanding the gated enable reaches the clock gates through
the enable's buffer chain, so a write is refused only when ``ring_rst_n``
falls 8.302 ns (2.1) or 9.420 ns (3.1) or more before the edge at ss (2.737
and 3.153 ns at ff), while the cleared shift register reaches the shadow
from 0.6 ns before it. In that window the shadow can take a partly cleared
copy, but the reset has cleared its valid bit and the request, so no
transfer or reload carries it, and the next write replaces it.

Runs
----

* Run 68 rebuilt releases 1.2, 2.0 and 3.0 from the committed flow (``make
  -j2 final spares eco-synth eco-layout compact-final compact-spares``, 1 h
  41 min), with release 1.2's and 3.0's final timing as run 46's and run
  67's.
* Run 69 made both changes with the tap nearest the inverter. Both routed
  clean and passed the mask check, but ``eco/ring/timing.tcl`` found no
  path from ``ring_rst_n`` to the spare: OpenSTA leaves preset and clear
  arcs out unless ``sta_preset_clear_arcs_enabled`` is set.
* Run 70 timed them. Its first figures were those of the write with
  nothing outstanding, which led to the analysis at the enable gate above,
  and to the tap rule of run 71. ``race.tcl`` first crashed in
  ``get_property`` on a path that a second search had freed.
* Run 71 took the shallowest tap within 120 um. Release 3.1's was
  ``net12332``, 3 deep, which had met4 wires, so routing it again on met1 to
  met3 changed the via3 and met4 masks (``masks: FAIL via3 70/44 changed``).
  The script now passes over such nets and stops on any changed net with a
  wire above met3.
* Run 72 is the release layout of both.
* Run 73 signed both off. The first runs passed 31 checks and failed the
  record check, which had no row for the new configurations; the runs with
  ``--record`` ended ``SIGNOFF PASS`` with 31 checks each, frozen,
  equivalence with the resynthesized RTL and the three faults included.
  ``signoff run signoff/sld_decoder_eco.toml --only slack`` on run 68's
  release 2.0 gave the same functional slacks as release 2.1's.
* Run 74 wrote the views of releases 2.0, 2.1, 3.0 and 3.1 and ran ``make
  ring-checks``. The abstracts of 2.1 and 3.1 equal their predecessors',
  11 to 16 of the 1,643 tables of each timing model differ (the setup arcs
  of ``ring_shift`` and ``ring_update`` by up to 0.954 ns at ss, every other
  arc by less than 13 ps), and the scan shift and the models against flat
  timing (-0.005 and +0.004 ns on 2.1, -0.006 and +0.004 ns on 3.1) pass.
  On release 3.1 the clock insertion check fails on ``ring_clk``, 3.528 ns,
  as on release 3.0, since the tree is kept.
* Run 75 ran both configurations with ``--release``: ``SIGNOFF PASS`` with 32
  checks each, the record check passing against run 73's figures.

.. list-table:: Timing of the flow's final reports, worst slack (ns)
   :header-rows: 1

   * - Mode and corner
     - 2.0
     - 2.1 (run 72)
     - 3.0
     - 3.1 (run 72)
   * - func setup ss / tt / ff
     - +0.620 / +3.944 / +4.499
     - +0.620 / +3.944 / +4.499
     - +0.507 / +3.966 / +4.510
     - +0.507 / +3.966 / +4.510
   * - func hold ss / tt / ff
     - +0.256 / +0.123 / +0.047
     - +0.256 / +0.123 / +0.047
     - +0.354 / +0.161 / +0.047
     - +0.354 / +0.161 / +0.047
   * - shift setup ss / tt / ff
     - +7.428 / +9.716 / +10.713
     - +4.596 / +8.321 / +9.857
     - +8.888 / +10.410 / +11.061
     - +3.939 / +7.969 / +9.596

In shift the reset synchronizers are bypassed, so ``ring_rst_n`` now reaches
the shadow's clock gates through the blocking input and the enable's buffer
chain, under the SDC's 12.5 ns bound on the reset ports. That path is the
new worst in shift, with 4.596 ns (2.1) and 3.939 ns (3.1) to spare at ss.
