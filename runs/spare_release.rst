Runs 43 to 46: release 1.2, spare cells and decap
=================================================

Release 1.2 is release 1.1 with spare cells for changes in metal only, spare
diodes and decap in the fill (``doc/implementation.rst``, section *Spare
cells and decap*). Its function is 1.1's: the RTL, the synthesis and every
stage up to global placement are unchanged, and ``global.odb`` is byte for
byte run 42's. All runs used 8 threads.

Run 43: spares and decap
------------------------

The spares are created in the placement stage and the decap in the ECO's
last fill. Run 43 built from run 42's global placement to the views. The
placement stage legalized 801 spare instances in 41 clusters with a largest
displacement of 98 um; the clock stage gave the same estimates as run 42
(``clk`` 2.883 to 3.157 ns, ``ring_clk`` 3.006 to 3.300 ns), and global
routing ended without overflow.

Sign-off failed on two checks, and ``make checks`` on one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1213 s
           fail rule/npc.2: 7 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (495.50, 852.56) ...
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 6750, recorded as 6646 (within 0.02)
   clock_slew: ss_100C_1v60 clk pins 7301, worst 0.232 ns at clock_trunk_branch4/A, limit 0.225 ns, over 7

The record check fails on any change of the design's figures and is renewed
once the release is signed off. The other two have their own causes.

**npc.2.** Every one of the seven places is a decap_12 that abuts an and2_0
on its west side. The and2_0 draws its npc 0.16 um inside its west edge over
part of its height, where every decap draws its npc up to its own edge, so
the two shapes stand 0.16 um apart (the rule wants 0.27 um or a merge). A
KLayout test that set every decap against every cell of the kit, in both row
orientations, found this pair alone. The fill step now replaces a decap west
of an and2_0 by fill cells of the same width: 96 decap cells in run 43's
layout.

**Clock-path slew.** Release 1.1 met the limit by 3 ps at the same pin. In
run 43 the pixel clock's root run and its east band run are routed exactly
as in run 42, but their extracted capacitance grew:

.. list-table:: Trunk nets at ss, extracted after the ECO (pF)
   :header-rows: 1

   * - Net
     - Run 42 total (coupling)
     - Run 43 total (coupling)
   * - ``clock_trunk_root_clk`` (600 um on met4)
     - 0.105 (0.016)
     - 0.120 (0.031)
   * - ``clock_trunk_east_clk`` (486 um on met3)
     - 0.107 (0.018)
     - 0.111 (0.017)
   * - ``clock_trunk_west_clk``
     - 0.073 (0.003)
     - 0.079 (0.008)

The root run's coupling doubled: six signal nets of the ECO's fresh routes
run beside it in the channel, against three in run 42. The east run gained
two diodes (``ANTENNA_3097`` and ``ANTENNA_3098``), which the ECO's antenna
rounds on the global routes put there with their 30% margin, although the
same wires had passed the checker after the routing stage. The root's output
reached 0.228 ns, the band buffers' inputs 0.230 ns and the east run's far
pins 0.232 ns. Replacing the decap by fill cells and extracting again gave
the same capacitance to the last digit, so the decap plays no part.

Run 44: trunk spacing of 1.5 um (stopped)
-----------------------------------------

The first fix widened the trunk's non-default spacing on met3 and met4 from
0.6 to 1.5 um, to keep signal wires off the runs. It made them worse. The band
runs already step between two tracks about every 95 um, and with 1.5 um of
spacing the router found no path for the east run near the middle of the
band and took most of it 40 um south, to y = 680 um. The runs' capacitance
after detailed routing grew
against run 43's: root 0.103 to 0.110 pF, east run 0.096 to 0.114 pF, west
run 0.072 to 0.083 pF, and ``ring_clk``'s west run 0.099 to 0.114 pF. The
run was stopped in its ECO and the spacing put back.

Run 45: decap beside and2_0
---------------------------

Run 43's routed database with the new fill step, from the ECO on. The ECO
replaced 96 decap cells west of an and2_0 by fill, and its routing repeated
run 43's, so the timing and clock figures are run 43's. Sign-off passed
(``SIGNOFF PASS``, 29 checks, DRC clean in 1,329 s), and so did release
2.0's sign-off on it (31 checks). The clock-path slew stayed at 0.232 ns.

Run 46: the root lowered and the trunk kept free of estimate diodes
------------------------------------------------------------------

The second fix takes both causes at their source. The pixel clock's root now
stands 540 um above the band (600 before), so its run down the channel is
60 um shorter; with about 0.2 fF/um on met4, coupling included, that is
about 0.012 pF, the part that the extra neighbours had added. In the ECO,
diodes that the antenna rounds on the global routes put on a net with the
trunk's non-default rule are taken out again before detailed routing: those
wires are the routing stage's, which the checker had passed, and the checker
after detailed routing still judges them (one such diode in run 46, none
left by the later rounds, antenna check clean). Run 46 built from the clock
stage on.

.. list-table:: Pixel clock trunk at ss, after the ECO
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 46
   * - ``clock_trunk_root_clk`` (pF, coupling)
     - 0.120 (0.031)
     - 0.098 (0.019)
   * - ``clock_trunk_east_clk`` (pF, coupling)
     - 0.111 (0.017), two diodes
     - 0.104 (0.017), no diode
   * - worst clock-path slew, ``clk``
     - 0.232 ns, ``clock_trunk_branch4/A``
     - 0.223 ns, a register clock pin in the fix unit
   * - worst clock-path slew, ``ring_clk``
     - 0.217 ns
     - 0.210 ns, ``clock_trunk_branch10/A``
   * - insertion with the derate, ``clk`` / ``ring_clk``
     - 3.376 / 3.442 ns
     - 3.387 / 3.426 ns

The root's longer input wire, driven by the port's driver, cost ``clk``
11 ps of insertion; ``ring_clk`` came out 16 ps earlier with its own root
lowered too, and its margin is 74 ps against release 1.1's 118 ps.

Result
------

On run 46 the release 1.2 sign-off ended ``SIGNOFF PASS`` with 29 checks and
the release 2.0 sign-off ``SIGNOFF PASS`` with 31, both with ``--record``;
``make checks`` passed: the eight chains shift in their listed lengths,
reset state, insertion within 3.5 ns and skew within 0.6 ns at ss, every
clock pin within 0.225 ns in both modes at three corners, the outline, and
the model against flat timing (largest difference -0.005 ns at ss, +0.004
ns at ff). The table of release 1.2 against release 1.1 is in the README.
With ``--release`` on the recorded figures, release 1.2 passed 30 checks and
release 2.0 32.

Run 47: clean rebuild
---------------------

``make signoff`` of commit 3d6970c, which holds run 46's flow and recorded
figures, in a fresh clone with an empty build folder and an empty HOME, 8
threads, partly beside CI and the release runs:

.. code-block:: text

   SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sld_decoder_eco: 32 passed; not applicable: rebuilt, levels
   run47: exit 0 after 6916 s

Every stage's database from synthesis to ``final.odb``, ``final.def`` and
``final.v`` of release 1.2, and every file of release 2.0 (synthesis,
patched, routed and spliced DEF, database, netlist, mask and timing reports),
was byte for byte run 46's. The project's checks passed, the scan shift on
both releases' netlists included.

.. code-block:: text

   spares: 41 clusters, 801 instances
   spares: 45956 other cells, farthest 447 um from a cluster (place11856, sky130_fd_sc_hd__buf_6 at 1467, 1209)
   decap: 156726 cells, 6.5 nF between VPWR and VGND (estimate)

The spares take 1.4% of the placed cells; the farthest cell from a cluster
is a repair buffer in the clock channel between the macro rows. The decap's
capacitance is its gate oxide's, from the devices' sizes and the typical
model's oxide, and leaves out the bias dependence.

Open
----

* The clock-path limit is met by 2 ps at a register clock pin of the fix
  unit and 5 ps or more on the trunk. The band runs are still planned at
  0.18 fF/um and extract at about 0.2; the coupling of a run depends on the
  signal wires that the ECO's routing happens to lay beside it, which moved
  the root run by 0.015 pF between runs 42 and 43.
* Only two of the three attempts that a missed target would need were made,
  since the second met the limit.
* ``ring_clk`` meets 3.5 ns of insertion by 74 ps with the derate.
* The npc.2 clash was searched for decap against every cell of the kit, not
  for fill or tap cells against each other, which release 1.1's DRC already
  covered.
