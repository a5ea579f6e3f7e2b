Design review
=============

The plan of ``sld_decoder`` was reviewed against the requirements before
design work began, by working concrete cases through it. Each finding below
has its failing case, its severity, the fix that the specification now
carries, and the test or run that covers it. Rows DR-19 to DR-21 come from a
second review of the same plan, and rows DR-22 to DR-26 from a reading of the
plan for releases 1.2 and 2.0 (spare cells, and a change in metal only)
against the requirements and the sign-off tool's notes. Rows DR-27 to DR-30
come from a reading of the plan for release 3.0, the compact derivative, and
row DR-31 from a reading of the plan for release 2.0's hand-off views. Bench runs are named
by their plusargs (``test=NAME``); flow runs are listed in ``runs/``.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back frames with a write pending: thresholds switched at the
       ``stk_sof`` beat while the old frame was still in S1 to S8, and the
       coefficients switched under the flushed last row, so columns 1002 to
       1023 of the old frame's last row got new settings.
     - serious
     - A frame-start bit travels with every beat, and each field is loaded
       into its stage when the frame's first beat enters that stage.
     - ``test=config``, checked pixel by pixel against the model
   * - DR-2
     - Toggle handshake: after two writes both levels are 0, and a reset of
       the pixel domain alone leaves it on defaults with nothing pending. A
       ring reset during the copy clears the shadow under it.
     - serious
     - Four-phase level handshake restarted by either reset. The shadow's
       data have no reset and a valid bit marks them. ``rst_n`` alone
       reloads a valid shadow; ``ring_rst_n`` alone keeps the decoder's
       configuration.
     - reset runs, after even and odd numbers of writes and in every cycle
       of a transfer
   * - DR-3
     - Status could be read only by a write, so a poll while busy set the
       refused bit and a poll after a transfer wrote the shifted data.
     - serious
     - ``ring_shift`` and ``ring_update`` together capture status with no
       write.
     - ``test=config``: capture while busy and after completion
   * - DR-4
     - A pixel at period 63 beside a more reliable left neighbour whose
       absolute phase is much lower is corrected to period 64, so the 18-bit
       absolute phase wraps. Period 0 wraps the other way.
     - serious
     - A correction past period 0 or 63 is refused and the pixel is flagged.
     - ``test=wrap``, and the model's unit test
   * - DR-5
     - A frame cut short by a ``stk_sof`` gets its own flush that meets the
       next frame's row 1 at S9, and rows of one or five beats make a
       macro's ports meet on one word.
     - serious
     - Every row is 512 beats inside the decoder: short rows are completed,
       long rows cut, a mid-row ``stk_sof`` is held while the row completes.
     - ``test=markers`` with the port-collision assertion on
   * - DR-6
     - The bank select taken from the address register's next value selects
       pair 1 for the data of beat 255.
     - serious
     - Address bit 8 is registered by the same beat at the macro's sampling
       edge and travels with its read.
     - ``test=workload`` pixel by pixel, ``test=gaps`` with gaps at the bank
       boundary
   * - DR-7
     - A coefficient with only a cross term stepped to 0 everywhere.
     - serious
     - Six fields per coefficient, the mixed difference among them.
     - ``test=crossterm`` over whole frames, and the model's unit test
   * - DR-8
     - An ordinary clock tree from the north pin takes about 4.7 ns to the
       farthest sinks at the slow corner, against 3.5 ns.
     - serious
     - Script-built trunk of clkbuf_16 on met3 and met4, taps within 500 um
       of every sink, the tree builder below the taps; 1.6 + 1.4 ns budget.
     - placement estimate, then the insertion and skew script on the routed
       tree at every corner
   * - DR-9
     - 40 um channels carry 53 to 79 nets against about 94 tracks.
     - serious
     - 60 um channels, rows on the 6.9 um rule, soft blockages at the
       channel mouths, north pins over the strips.
     - global route with no overflow; congestion map in ``runs/``
   * - DR-10
     - The macro's 0.04 ns slew limit on address and mask pins fails every
       driver at the slow corner and stops repair.
     - serious
     - A run-time Liberty copy without that limit, a maximum transition in
       the SDC that the drivers meet, the pins listed with their reason.
     - sign-off electrical check at every corner

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - ID
     - Case
     - Fix
     - Covered by
   * - DR-11
     - The flush has no slack against a back-to-back frame's row 1.
     - The flush start edge is fixed in the specification.
     - ``test=workload`` and ``test=config`` run frames with no gap
   * - DR-12
     - A port 1 held selected through a gap reads a word while port 0
       writes it.
     - ``csb1`` is asserted only for a beat's read on its own pair.
     - port-collision assertion in every run
   * - DR-13
     - ``dout1`` allows 0.028 pF, about 150 um of wire.
     - A buffer next to each ``dout1`` pin.
     - sign-off electrical check
   * - DR-14
     - Status sampled by the ring without synchronizers.
     - Each status bit crosses through its own synchronizer.
     - sign-off crossings check
   * - DR-15
     - ``stk_ready`` one cycle after release meets an unsettled request
       synchronizer.
     - ``stk_ready`` rises after the synchronizers settle and the reload is
       taken.
     - reset runs: a beat offered in the first cycle ``stk_ready`` is high
   * - DR-16
     - A pixel-domain reset in mid-frame leaves a ``dep_sof`` without a
       ``dep_eof``.
     - The interface specification states this outcome.
     - reset runs
   * - DR-17
     - Degree 3 lands near 46,000 placed cells against about 38,000.
     - ``POLY_DEGREE`` is set from the first synthesis.
     - cell counts in ``runs/``
   * - DR-18
     - Placement of about 40,000 cells in CI may exceed the 20-minute aim.
     - CI's time is measured at the first landing.
     - ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - ID
     - Case
     - Fix
     - Covered by
   * - DR-19
     - A write taken during a frame's first row reaches S1 and S8 too late
       for that frame but S10 and the steppers in time, so the frame mixes
       old thresholds with new calibration. The plan also disagreed with
       itself on when the acknowledge is sent.
     - The pending copy is frozen from the ``stk_sof`` beat until the
       frame's steppers load; a transfer is taken only outside that window
       and acknowledged on the copy.
     - ``test=config``: a write during row 0 applies from the next frame
   * - DR-20
     - After ``rst_n`` alone the pixel domain had no safe way to ask for the
       shadow, so a frame could start on defaults.
     - A reload level to the ring raises the normal request and blocks
       writes; ``stk_ready`` stays low until the copy is taken or the
       synchronized valid bit is low.
     - reset runs: the first frame after ``rst_n`` uses the last write
   * - DR-21
     - The marker-error counter crossed bit by bit, so a capture near a
       7 to 8 step could read any mixture.
     - The count crosses as a registered saturating Gray code and is
       decoded after the synchronizers.
     - ``test=markers``: every count read is one the counter held
   * - DR-22
     - Decap placed with the fill of the routing stage is deleted by the
       timing ECO's ``remove_fillers``, since decap cells are CORE SPACER,
       so the final layout would carry none.
     - Decap goes into the last fill step, after the ECO's
       ``remove_fillers``, ahead of the fill cells.
     - run 46: 156,726 decap cells, about 6.5 nF, in the final database
       (``make spares``)
   * - DR-23
     - A spare flop with a tied clock is an unconstrained endpoint, and one
       off the scan chains breaks full scan and the scan checks.
     - Release 1.2 carries no spare flops. A register change needs new base
       layers.
     - run 46: spare list (no flop), ``make checks`` scan shift through the
       eight chains, sign-off with no unconstrained endpoint
   * - DR-24
     - The respin with spares could lose release 1.1's 3 ps of clock-path
       slew margin or its 118 ps of ring_clk insertion margin.
     - The clusters keep off the clock corridor, the trunk columns and the
       tap places. The respin lost the slew limit to coupling on the root
       run and to estimate diodes on a band run, so the root stands 60 um
       lower and the ECO keeps such diodes off the trunk.
     - runs 43 to 46: the limit lost at 0.232 ns and regained at 0.223 ns,
       ``ring_clk`` insertion 3.426 ns (``make checks``); table of 1.2 against
       1.1 in the README
   * - DR-25
     - Copying the changed registers' fan-in cones from the new netlist
       would drag the rounding adder along and add and sweep cells, which a
       metal-only change cannot do.
     - The patch is a netlist edit onto spare cells only, one OR2 per lane
       joining the saturation net into the not-usable loads.
     - run 46: sign-off of release 2.0, ``frozen`` with no cell added,
       removed, resized or moved, and ``equiv`` against the new netlist
   * - DR-26
     - Routing the change on the database also reworks neighbouring nets and
       the clock trunks (runs 34 and 36), so masks beyond the change move.
     - Only the changed nets are routed, in a scratch session in which every
       other net is special wiring, and their wiring is spliced into the
       patched DEF.
     - run 46: ``frozen`` base layers, met4, via3, met5 and via4 held, 7
       nets routed again, and the GDS layer comparison of 1.2 and 2.0
   * - DR-27
     - In the compact outline the band is 313 um high on whole rows and the
       6.9 um rule, and 245 stack pins at two met3 tracks (1.36 um) need
       332 um. A pin region of the band less 10 um at each end has 216 slots,
       so pin placement stops, and narrowing the edge channels to make room
       breaks the 60 um channel rule.
     - The stack pins stand at two met3 tracks over 340 um centred on the
       band (456.6 to 796.6 um), running into the west strip above and below
       it, and the input stage is placed at the west edge. Every channel
       stays 60 um.
     - release 3.0's floorplan and ``make compact-check`` in CI (pins on the
       west edge, channels, outline); global route with no overflow at
       placement and after repair, the west edge's gcells at most at 100% of
       their derated tracks (runs 49 and 61: no overflow at placement, 114
       gcells at 100%; none at the global-route stage, 201 gcells at 100%,
       the hottest beside the stack pins)
   * - DR-28
     - ``ring_clk`` moved beside ``clk`` would put a second root run down the
       pixel clock's channel for about 510 um. Three signal neighbours took
       that run from 0.105 to 0.120 pF and its far pins to 0.232 ns in run
       43.
     - ``ring_clk`` and its root stay over the east strip, and its reach
       shrinks to about 2.8 mm anyway.
     - clock checks of release 3.0 in both modes: in run 61 the ring's
       latest sink at 4.395 ns and its worst tree pin at 0.532 ns at ss,
       both behind balance chains at the east end of the band that the ECO's
       route had taken round busy gcells; in run 63, with the clock nets
       held to the box around their pins, its worst tree pin at 0.200 ns and
       its latest sink at 3.528 ns, a west-tap branch 2,130 um from the
       root, 28 ps over 3.5 ns; the insertion is open in
       ``signoff/pending``
   * - DR-29
     - Release 1.2's trunk plans each stage at 0.11 pF with 0.18 fF/um, so
       every band run lands at 0.205 to 0.223 ns, and the compact band, 62%
       as high, gives each run more neighbours. The wider margin that the
       plan asks for cannot appear.
     - Runs are planned at the load that they extract at, at least 10 ps
       under 0.225 ns is required at every pin, and each part of the trunk
       is planned from its own extracted nets: 0.205 fF/um along the band,
       0.22 fF/um for the east runs beside the busy middle of the band, and
       0.21 fF/um for the feeds up and down the middle channel.
     - clock-path slew check of release 3.0 at every corner and mode: the
       trunk's nets at 0.184 ns or less once their guides were held to the
       box around their pins (run 56), after a detour round the band's
       middle took one to 0.251 ns (run 54); in run 63 every pin of both
       trees at 0.200 ns or less at ss, 25 ps under the limit (run 61:
       ``clk`` at 0.216 ns, ``ring_clk`` over behind its balance chains)
   * - DR-30
     - Turning release 1.2's numbers (utilization 45, root height 540, spare
       columns) into parameters edits frozen scripts, reruns every stage of
       release 1.2, and rests the byte-for-byte claim on a full rebuild that
       once differed on a tie that followed the process environment (run
       37).
     - Release 1.2's and 2.0's scripts and make rules stay. The derivative
       has its own make fragment and scripts for the stages whose numbers
       differ, each of which runs release 1.2's script with a few named
       texts replaced, and it reuses the other scripts as they are.
     - run 48: releases 1.2 and 2.0 rebuilt from the release 3.0 set-up in a
       fresh clone, every database, DEF and netlist byte for byte run 46's,
       the GDS and SPEF equal but for their dates; the Makefile's later canned
       recipes print the same commands for both releases (``make -n``)
   * - DR-31
     - Marking release 2.0's spares dont_touch in its final database writes
       that database again, although the databases of releases 1.2 and 2.0
       must stay byte for byte those of run 46.
     - The final database stays as it is. The views step writes a copy of it
       with the free spares and their tie nets marked, and the next
       metal-only change starts from the copy.
     - run 60: every database and DEF of both releases byte for byte run
       46's, the GDS equal but for their dates; 797 spares and 41 tie nets
       marked in the copy, the four used spares unmarked (``make eco-views``)
