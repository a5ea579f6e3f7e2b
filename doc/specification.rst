sld_decoder specification
=========================

``sld_decoder`` is the structured-light depth decoder of the scanner ASIC.
It accepts the pattern stacks of two adjacent pixels in every cycle of the
80 MHz pixel clock, decodes the Gray-code period and the wrapped phase of
each pixel, corrects the period against the pixel's neighbours one row
later and converts the absolute phase into a 16-bit depth through a
calibration polynomial. The block is flat, built on sky130hd, and holds
eight sky130_sram_1kbyte_1rw1r_32x256_8 macros as two row buffers.

The ports, the stack and depth formats and the configuration fields are
given in the interface specification (``doc/interface.rst``). This manual
gives the internal behaviour that the reference model (``model/sld_model.py``)
reproduces bit for bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Stages
   * - Input stage, row completion, marker checks
     - ``sld_input``
     - S0
   * - Binarizer, one per lane
     - ``sld_binarizer``
     - S1
   * - Phase unit, one per lane
     - ``sld_phase``
     - S2 to S8
   * - Row buffers (stack row and fixed row)
     - ``sld_row_buffer``, ``sld_sram_256x32``
     - S7 to S9, S8, S12
   * - Flush sequencer
     - ``sld_flush``
     - S7 slot
   * - Window and fix
     - ``sld_fix``
     - S9 to S13
   * - Coefficient steppers
     - ``sld_stepper``
     - S13
   * - Triangulation, one per lane
     - ``sld_triangulate``
     - S14 to S13+2D
   * - Output stage
     - ``sld_output``
     - S14+2D
   * - Control ring (``ring_clk``)
     - ``sld_ring``
     -
   * - Configuration and status, pixel side
     - ``sld_config``
     -
   * - Synchronizers and reset synchronizers
     - ``sld_sync``, ``sld_reset_sync``
     -

D is ``POLY_DEGREE`` (2 to 4). Lane 0 holds the even column and lane 1 the
odd column of a beat. Beat j of a row holds columns 2j and 2j+1, so a row of
1,024 pixels is 512 beats and j is a 9-bit beat index.

Cycle convention
----------------

Edges are rising edges of ``clk``. A beat is accepted at edge 0 when
``stk_valid`` and ``stk_ready`` are both high, and is captured into the S0
register at that edge. Stage Sn holds the beat after edge n. The pipeline
never stalls: every stage register moves on each edge, and a valid bit
travels with each beat. Pipeline data registers are loaded only when their
valid input is high.

The depth of pixel (r, c) is computed when the beat of row r+1 that holds
column c is accepted, because the fix needs the row below. At the sustained
rate that beat is accepted 512 edges after the pixel's own, so the depth
leaves 512 + 14 + 2D edges after its stack is accepted (532 at D = 3). The
specification's limit is 536.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input register, beat index, row and frame flags, marker checks, padding beats
   * - S1
     - binarizer: midpoint, six compares, Gray decode, contrast flag; phase differences
   * - S2 to S7
     - CORDIC vectoring: pre-rotation and 14 micro-rotations, two or three a stage
   * - S7
     - row-buffer read address for the beat's window (both buffers)
   * - S8
     - phase rounding, reliability gain, modulation flag; decoded word written to the stack row
   * - S9
     - window register: above (fixed row), centre (stack row), below (S8)
   * - S10, S11
     - reference neighbour, corrections under each left correction, range check
   * - S12
     - fix loop; fixed word written to the fixed row
   * - S13
     - absolute phase to triangulation; coefficient steppers deliver the beat's coefficients
   * - S14 to S13+2D
     - Horner evaluation, a multiply stage and an add stage for each degree
   * - S14+2D
     - rounding, saturation, confidence and flags; output register

Row 0 of every frame passes S0 to S8 only: it is written into the stack row
buffer and produces no window. A beat of row r+1 (r >= 0) produces the
output of row r. The last row of a frame is produced by the flush.

Beat tags
---------

Every beat carries these tags from S0:

.. list-table::
   :header-rows: 1

   * - Tag
     - Meaning
   * - ``valid``
     - the stage holds a beat
   * - ``index``
     - beat index j in its row, 0 to 511
   * - ``frame_start``
     - the first beat of a frame (row 0, j = 0)
   * - ``row_zero``
     - the beat belongs to row 0 of its frame
   * - ``row_one``
     - the beat belongs to row 1 of its frame (its window has no row above)
   * - ``padding``
     - the beat was inserted to complete a row; both pixels are invalid

From S9 on, the beat is an output beat of row r with the tags
``out_frame_start`` (r = 0 and j = 0), ``out_row_end`` (j = 511),
``out_frame_end`` (the last beat of the flush), ``no_above`` (r = 0) and
``no_below`` (a flush beat).

Input stage
-----------

The input stage keeps a frame-open flag and the index of the next beat. Inside
the decoder every row is exactly 512 beats.

* A beat with ``stk_sof`` opens a frame. If a frame is open and the index is
  not 0, the beat is held in the input stage (mid-row start of frame, below).
* Beats that arrive while no frame is open, and beats after the first
  ``stk_sof`` is missing after reset, are accepted and discarded.
* A beat with ``stk_eol`` or ``stk_eof`` ends its row. ``stk_eof`` also ends
  the frame.
* A row that ends at an index below 511 is completed with padding beats, one
  per cycle, with ``stk_ready`` low. Padding beats carry zero stack data and
  the ``padding`` tag.
* Beat 511 of a row ends the row even without ``stk_eol``. The beats that
  follow, up to and including the next beat with ``stk_eol``, are discarded.
  A beat with ``stk_eof`` among them ends the frame, and a beat with
  ``stk_sof`` opens the next frame.
* A beat with ``stk_sof`` that arrives while a frame is open at index 0 ends
  the open frame and opens a new one at once.
* A beat with ``stk_sof`` that arrives while a frame is open at an index
  other than 0 is accepted and held. ``stk_ready`` falls at the next edge,
  the open row is completed with padding beats, the open frame ends, and the
  held beat enters S0 at the edge after the last padding beat, where it
  opens the new frame. No beat enters S0 at the edge that accepts the held
  beat, and the first padding beat enters at the next edge. ``stk_ready``
  rises again at that edge, unless the held beat ends its row, in which case
  it stays low until that row is completed.

Each of these events is a marker error. It sets the sticky status bit and
adds one to the saturating 8-bit error count:

.. list-table::
   :header-rows: 1

   * - Error
     - Event
   * - short row
     - ``stk_eol`` or ``stk_eof`` on a beat with index below 511
   * - long row
     - beat 511 without ``stk_eol`` and without ``stk_eof``
   * - start in mid-row
     - ``stk_sof`` while a frame is open at an index other than 0
   * - missing end of frame
     - ``stk_sof`` while a frame is open at index 0

A frame of one row is legal. Discarded beats outside a frame are not errors.

A beat is judged in this order: ``stk_sof`` first, then the end of its row,
then index 511. A ``stk_sof`` on beat 511 of an open row is therefore a start
in mid-row, and the padding that completes that row adds no short-row error.
A ``stk_sof`` at index 0 of an open frame that also carries ``stk_eol`` or ``stk_eof`` counts
two errors (missing end of frame and short row), one edge apart. A
``stk_eof`` without ``stk_eol`` ends the row and the frame, and is an error
only below index 511. A ``stk_sof`` in the discarded tail of a cut row is
taken as a ``stk_sof`` at index 0 with a frame open: it counts a missing end
of frame and becomes beat 0 of the new frame. A ``stk_eof`` in that tail ends
the frame without a further error. Frames are counted by every ``stk_sof``
that opens one, the held mid-row ``stk_sof`` included.

``stk_ready`` is a register output. It is low while ``rst_n`` is low, until
the configuration reload after the reset has settled (see Resets), while a
row is completed and while a held ``stk_sof`` beat waits.

Binarizer
---------

For each lane, with the stack fields named in the interface specification
(Gray frames G0 to G5, all-on reference W, all-off reference B, phase frames
I0 to I3, each 10 bits unsigned):

* midpoint ``m = (W + B) >> 1``, a 10-bit value;
* Gray bit 5 - k is 1 when ``Gk > m``, so G0 gives the most significant Gray
  bit;
* period ``p`` is the 6-bit binary value of the Gray code
  (``p[5] = g[5]``, ``p[i] = p[i+1] ^ g[i]``);
* ``low_contrast`` is 1 when ``W < B + Tc``, computed without overflow, with
  the contrast threshold Tc of the configuration;
* ``s = I3 - I1`` and ``c = I0 - I2``, 11-bit signed.

Phase unit
----------

The phase unit finds the angle and magnitude of the vector (c, s) by CORDIC
vectoring in integer arithmetic. ``>>>`` is an arithmetic right shift that
rounds toward minus infinity.

Pre-rotation. With ``x0 = c`` and ``y0 = s``: if ``x0 < 0`` then
``X = -8 x0``, ``Y = -8 y0``, ``Z = 32768``; otherwise ``X = 8 x0``,
``Y = 8 y0``, ``Z = 0``. X and Y are 16-bit signed and Z is a 16-bit angle in
units of 2 pi / 65536, taken modulo 65536.

Micro-rotation i, for i = 0 to 13, with ``A_i = round(65536 atan(2^-i) / (2 pi))``:

* if ``Y >= 0``: ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)``, ``Z' = Z + A_i``;
* else: ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)``, ``Z' = Z - A_i``.

The table is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
The magnitude grows by at most 1.6468, so with \|c\|, \|s\| <= 1023 the largest
X is 8 x 1447 x 1.6468 = 19,063 and 16 bits hold every value.

Results, in S8:

* wrapped phase ``phi = ((Z + 8) >> 4) mod 4096``, 12 bits, where 4096 is one period;
* reliability ``rel = min(255, (X * 155 + 4096) >> 13)``, 8 bits, which is the
  modulation ``sqrt(c^2 + s^2)`` divided by 4 to within the CORDIC gain;
* ``low_modulation`` is 1 when ``rel < Tm``, with the modulation threshold Tm.

A pixel is usable when it is not padding, not low in contrast and not low in
modulation. Padding pixels pass through the binarizer and the phase unit
with zero samples, which gives period 0, phase 1136 and reliability 0, and
they are flagged low in contrast when Tc > 0 and low in modulation when
Tm > 0. Their depth is computed from that phase like any other.

Decoded word
------------

The stack row buffer stores one 32-bit decoded word per pixel:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - wrapped phase
   * - 17:12
     - period
   * - 25:18
     - reliability
   * - 26
     - padding (invalid)
   * - 27
     - low contrast
   * - 28
     - low modulation
   * - 31:29
     - 0

The fixed word has the same reliability and flag bits 28:26, the absolute
phase in bits 17:0 (period times 4096 plus wrapped phase), and three flags:
bit 29 refused, bit 30 corrected up, bit 31 corrected down.

Row buffers
-----------

Each row buffer holds 512 words of 64 bits in four macros. Pair p (0 or 1)
holds words 256p to 256p+255, the lane 0 macro of a pair bits 31:0 and the
lane 1 macro bits 63:32. Word j is the beat with index j. Port 0 writes
(``csb0`` per write) and port 1 reads (``csb1`` only for a read on the
macro's own pair).

.. list-table::
   :header-rows: 1

   * - Buffer
     - Holds
     - Written
     - Read
   * - stack row
     - row r, decoded
     - S8 of beat (r, j)
     - S7 of beat (r+1, j), or flush beat j
   * - fixed row
     - row r-1, fixed
     - S12 of beat (r+1, j), the fixed word of (r, j)
     - S7 of beat (r+1, j), or flush beat j

A read is two edges long. The address register is loaded at edge k as the
beat enters S7, the macro samples it at edge k+1, the data arrive about
0.5 ns after the falling edge that follows, and the window register captures
them at edge k+2 as the beat enters S9. The bank select is address bit 8,
registered at edge k+1 by the same beat, so it travels with its read through
any gap in ``stk_valid``. Each ``dout1`` pin drives one buffer placed next
to the macro.

Port 0 and port 1 of a macro never address one word in one cycle. A word j
of the stack row is written by the beat at S8 while port 1 serves the beat at
S7, which is a later beat and so has another index, or a flush beat whose
word was written at least one edge earlier. In the fixed row the writer is at
S12 and the reader at S7, at most five beats apart, and a word is read again
only 512 beats after it is written. Across a frame boundary the flush reads
word j of the stack row one edge before the new frame's row 0 writes it
(below). The testbench asserts the rule on every cycle.

Flush
-----

The last row of a frame has no row below and no later input beat to carry
it, so the flush sequencer issues its 512 output beats at one a cycle. Let E
be the edge after the frame's last beat, real or padding, enters S0. This is
the earliest edge at which the next frame's first beat can enter S0, and it
is that beat's edge when a ``stk_sof`` ended the frame. After a ``stk_eof``
in the discarded tail of a cut row, E is the edge after the one that accepts
that beat. Flush beat j takes the
S7 read slot at edge E + 7 + j and reaches S9 at edge E + 9 + j, as a beat of
the next row accepted at E + j would. It reads word j of both buffers and has
no row below. Its window is built as for any other beat of that output row.

The next frame's row 0 enters S0 no earlier than E, writes word j of the
stack row at S8 no earlier than edge E + 8 + j, and needs no read slot, so
the flush has the read port and S9 to itself. The new frame's row 1 reaches
S7 no earlier than E + 519, one edge after the flush's last read. The flush
therefore has no slack against back-to-back frames, and the testbench runs
frames with no gap between them.

The last flush beat carries ``out_frame_end``. A frame of one row is output
by its flush alone, with no row above and no row below.

Fix
---

The fix joins period and phase into an 18-bit absolute phase and corrects
the period by one where it disagrees with the most reliable neighbour near a
wrap. For the centre pixel P of a window, with period p, phase phi and raw
absolute phase ``R = 4096 p + phi``:

1. P is near a low wrap when ``phi < Ww`` and near a high wrap when
   ``phi >= 4096 - Ww``, with the wrap window Ww of the configuration (12 bits).
2. The candidates are the left neighbour (fixed), the neighbour above
   (fixed) and the neighbour below (raw decoded). A candidate exists unless P
   is in column 0 (left), in row 0 (above) or in the last row (below), and it
   takes part only if it is usable. The reference is the candidate with the
   highest reliability. Ties go to the left, then above, then below (a later
   candidate wins only with a strictly higher reliability).
3. With ``N`` the reference's absolute phase (the fixed absolute phase of the
   left or above neighbour, ``4096 p_b + phi_b`` for the neighbour below) and
   ``delta = R - N``: the correction d is +1 if P is near a low wrap and
   ``delta < -2048``, -1 if P is near a high wrap and ``delta > 2048``, and 0
   otherwise. d is also 0 if P is not usable or has no reference.
4. A correction that would take the period below 0 or above 63 is refused:
   d becomes 0 and the refused flag is set. Only a usable centre with a
   reference can be refused, since no other pixel asks for a correction.
5. The fixed absolute phase is ``4096 (p + d) + phi``, which never wraps.
   Corrected up (d = +1) and corrected down (d = -1) are flagged.

Only the left neighbour's applied correction crosses from one pixel to the
next. Reliability and usability do not change with the correction, so the
reference is chosen before the loop. S10 and S11 compute, for each pixel,
the reference and the correction under each of the three possible
corrections of the left neighbour (whose fixed absolute phase is its raw one
plus 4096 times its correction), each with its range check. S12 selects
lane 0's correction with the registered correction of the previous output
beat's lane 1, and lane 1's with lane 0's. The loop is two 3:1 multiplexers
deep. The registered correction is kept through gaps and is not used at
index 0.

Absolute phase and steppers
---------------------------

Each coefficient a_k (k = 0 to D) of the polynomial in phase is a quadratic in
column c and row r, given by six 40-bit signed fields with 22 fractional bits
(interface specification): ``v0, dc0, dcc, dr0, drr, dcr`` with

``a_k(c, r) = v0 + dc0 c + dcc c (c - 1) / 2 + dr0 r + drr r (r - 1) / 2 + dcr c r``.

The stepper of a coefficient keeps five 40-bit registers, modulo 2^40:
V (value at the beat's even column), Dc (column difference there), VR (value at
column 0 of the row), DR (row difference) and DCR (column difference at column
0 of the row). It acts on each output beat at S13:

* on ``out_frame_start``, first: ``V = VR = v0``, ``Dc = DCR = dc0``, ``DR = dr0``;
* lane 0 takes V and lane 1 takes V + Dc;
* then ``V += 2 Dc + dcc`` and ``Dc += 2 dcc``;
* on ``out_row_end``, after that: ``VR += DR``, ``DR += drr``, ``DCR += dcr``,
  then ``V = VR`` and ``Dc = DCR``.

The coefficient passed to triangulation is bits 39:14 of the lane's value, a
26-bit signed number with 8 fractional bits.

Forward differencing in integer arithmetic is exact, so the stepped value
equals the closed form above, modulo 2^40, at every pixel of any frame: the
steppers do not drift. The only difference from a real-valued calibration is
the rounding of the six fields to 2^-22 by the host. With each field rounded
to nearest, the error at (c, r) is at most 2^-23 times
``1 + c + c (c - 1) / 2 + r + r (r - 1) / 2 + c r``, which for c and r up to
1023 is 2,094,082 x 2^-23 = 0.25 of a coefficient unit. Taking bits 39:14
adds at most 2^-8.

Triangulation
-------------

The absolute phase Phi (18 bits unsigned) stands for ``u = Phi / 2^18``.
Horner's rule runs from ``h_D = a_D``. For k = D-1 down to 0, a multiply
stage and an add stage compute

* ``t = (h_{k+1} * Phi) >>> 18``, a 26-bit signed result of a 26 x 18 product;
* ``h_k = clamp(t + a_k)`` to the 26-bit signed range.

The output stage gives ``depth = clamp((h_0 + 128) >>> 8, 0, 65535)`` and flags
saturation when this clamp acts, that is when the rounded value is below 0
or above 65,535. The clamps inside Horner's rule set no flag.

Output
------

Each output beat carries, per lane, the 16-bit depth, the 8-bit confidence
(the reliability, or 0 when the pixel is not usable) and four flags (bit 0 not
usable, bit 1 corrected, bit 2 refused, bit 3 saturated). ``dep_sof`` marks
output beat 0 of row 0, ``dep_eol`` beat 511 of every row and ``dep_eof`` the
last flush beat. The output has no back-pressure. Release 2.0 adds the
saturated depth to the not-usable rule (section *Revision 2.0*).

Configuration loading
---------------------

The pixel side holds a pending copy of the configuration. Each field is
loaded into the stage that uses it when the first beat of a frame enters that
stage, and that beat and the frame's later beats use it: Tc for S1, Tm for
S8, Ww for S10, and the stepper fields at S13 on ``out_frame_start``. Beats of
the previous frame still in the pipeline, the flush among them, keep the
previous frame's values.

The pending copy is frozen from the edge at which a frame's ``stk_sof`` beat
enters S0 until that frame's ``out_frame_start`` beat has loaded the steppers
(about 525 edges, or the flush of a one-row frame). A transfer from the ring
is taken only outside this window, so every stage of a frame loads the same
configuration. A transfer taken at the edge where a ``stk_sof`` beat enters
S0 applies to that frame, but none is taken at the next edge, where the
binarizer loads its threshold. Two frames can be in flight between their
``stk_sof`` and their stepper load (a one-row frame followed at once by
another), so the window is kept as a count of such frames and closes when
the count is zero. With back-to-back one-row frames it never closes, and a
transfer waits until the frames stop.

After ``rst_n`` the pending and active configuration are all zero.

Control ring
------------

The ring domain, on ``ring_clk``, holds the shift register, the shadow
register and the ring side of the transfer handshake. The commands and field
offsets are in the interface specification. A write copies the shift
register into the shadow, sets the shadow's valid bit and raises the request.
A write is refused, and sets the sticky refused bit, while a transfer is
outstanding (request or synchronized acknowledge high) or a reload request
from the pixel side is seen.

The transfer is a four-phase handshake of levels:

1. the ring raises ``request``;
2. the pixel side sees it through a two-stage synchronizer and, outside the
   freeze window, copies the whole shadow into its pending register and
   raises ``acknowledge`` at the same edge;
3. the ring sees the acknowledge through a two-stage synchronizer and lowers
   the request;
4. the pixel side sees the request low and lowers the acknowledge; the ring
   sees it low and the transfer is complete.

The shadow's data registers have no reset and do not change while a
transfer is outstanding, so the copy in step 2 samples stable data. The
shadow's valid bit, the request and the refused bit are cleared by
``ring_rst_n``.

Status
------

A capture loads the status word into the shift register at the ``ring_so``
end. Each status bit from the pixel side crosses through its own two-stage
synchronizer. The marker-error count crosses as a registered 8-bit Gray code
that changes by one step at a time and saturates at 255, and it is decoded
after the ring-side synchronizers, so a capture reads a value that the count
held in the last few ring cycles and never a mixture of two. ``rst_n``
clears the count at once, so a capture in the three ring cycles after
``rst_n`` falls can read any count. A capture reads
ring-side bits as they stand after every earlier command.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain, bypassed by the reset port in
``scan_mode``. The minimum length is 2 cycles of the domain's own clock for
each reset. Every register that a reset must clear is cleared at its
assertion, so the length covers only the release of the synchronizer.

``rst_n`` alone clears the pipeline's valid bits, the input stage, the flush
sequencer, the pixel side of the handshake, the pending and active
configuration and the pixel-side status. The output stream ends where it
stands, and a ``dep_sof`` may then have no ``dep_eof``. The pixel side
holds a reload level high from the assertion of ``rst_n`` until, after the
release, the copy has been taken or the synchronized valid bit is low. The
level crosses to the ring through a two-stage synchronizer. While the ring
sees it, ``busy`` reads 1 and writes are refused, and if the shadow is valid
the ring raises the request without a new write. ``stk_ready`` rises at the
sixth ``clk`` edge after the release, or later once the last written
configuration has been taken again, so the first frame after the reset
starts with the last written configuration. After that it discards beats until a ``stk_sof``. The reload copy sets
``pending_full`` like any other. A reset that comes while the ring's request
for a write is still high can leave that request to be taken a second time
after the reload. Both copies are of the same shadow, because writes are
refused while a transfer is outstanding.

``ring_rst_n`` alone clears the shift register, the shadow's valid bit, the
request and the ring-side status, and leaves the pixel side and the decoder's
configuration as they are. A transfer that the pixel side has not yet taken
is cancelled, also when the pixel side has seen the request but holds it off
in the freeze window. One that it has taken keeps its copy, and its
acknowledge falls once the synchronized request is low. The
ring accepts no command while its synchronized reset is active, and accepts
one at the first edge of ``ring_clk`` after it is released.

Clocks, clock gates and scan
----------------------------

``clk`` is 12.5 ns and ``ring_clk`` 50 ns, asynchronous to each other.
``ring_clk`` must keep running in functional operation, since after ``rst_n``
``stk_ready`` waits for the ring to answer the reload. The
only crossings are the request, acknowledge and reload levels, the shadow
data (held stable while the request is high) and the status bits. Each
crossing is bounded in the constraints by one pixel period with
``set_max_delay -ignore_clock_latency``, with its hold check removed.

The RTL enables pipeline data registers by their valid bits and
configuration registers at their load points. Synthesis turns each enable
group into a sky130_fd_sc_hd__sdlclkp clock gate whose SCE pin is
``scan_en``, one per lane and region.

Full scan uses eight chains: 0 to 6 on ``clk`` and 7 on ``ring_clk``, so
that no chain crosses a domain. In ``scan_mode`` the reset synchronizers are
bypassed by the reset ports and the macros are deselected. No chain ends on
a synchronizer's first stage.

Size
----

The plan's figure of about 38,000 placed cells holds for no accepted degree.
Synthesis counted 33,245 cells at D = 2 and 41,706 at D = 3, and degree 3
placed to 49,064 cells (run record *First placements*). Degree 4 synthesizes
to 50,317 cells (implementation notes, section *Synthesis*). The block is
built at D = 2, the smallest degree that the requirements accept, with 33,298
synthesized and 45,977 placed cells in run 21. The count cannot come nearer
to 38,000 without cutting function.

Floorplan and power grid
------------------------

The floorplan, clock trunk and power grid are derived in the implementation
notes of the flow (``doc/implementation.rst``).

Revision 2.0
------------

Release 2.0 changes the not-usable rule of the output stage and nothing
else. A pixel whose depth saturates is also not usable, so its flag bit 0 is
set and its confidence is 0. Its depth (0 or 65,535) and flag bit 3 are
output as before. The point-cloud packer selects points by flag bit 0 and
the confidence alone, and a saturated depth lies outside the calibrated
range. Releases 1.1 and 1.2 behave as the section *Output* describes.

.. list-table::
   :header-rows: 1

   * - Release
     - Flag bit 0 (not usable) is set for
     - Confidence
   * - 1.1, 1.2
     - padding, low contrast, low modulation
     - the reliability, or 0 when flag bit 0 is set
   * - 2.0
     - padding, low contrast, low modulation, saturated depth
     - the reliability, or 0 when flag bit 0 is set

Usability inside the fix is unchanged. A neighbour takes part in the fix
according to the flags of its decoded word (bits 28:26), which saturation
never sets. Ports, latency, throughput, the configuration fields and the
status word are those of release 1.2. The reference model of release 2.0 is
release 1.2's with the ECO's patch applied, and the testbench cases of
release 2.0 are generated from that model.
