sld_decoder interface
=====================

The block has a pixel-clock stream interface in (the stack bus from the
frame-store reader), a pixel-clock stream interface out (depth to the
point-cloud packer), a configuration ring on its own clock, and scan ports.
Lane 0 is the even column of a beat and takes the low half of every bus.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - pixel clock, 12.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - pixel-domain reset, active low
   * - ``stk_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is offered
   * - ``stk_sof``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a frame
   * - ``stk_eol``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a row
   * - ``stk_eof``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a frame
   * - ``stk_data``
     - in
     - 240
     - ``clk``
     - west
     - two pattern stacks
   * - ``stk_ready``
     - out
     - 1
     - ``clk``
     - west
     - the beat offered is accepted at the next edge; register output
   * - ``dep_valid``
     - out
     - 1
     - ``clk``
     - east
     - an output beat; no back-pressure
   * - ``dep_sof``
     - out
     - 1
     - ``clk``
     - east
     - first output beat of a frame
   * - ``dep_eol``
     - out
     - 1
     - ``clk``
     - east
     - last output beat of a row
   * - ``dep_eof``
     - out
     - 1
     - ``clk``
     - east
     - last output beat of a frame
   * - ``dep_depth``
     - out
     - 32
     - ``clk``
     - east
     - two 16-bit depths
   * - ``dep_conf``
     - out
     - 16
     - ``clk``
     - east
     - two 8-bit confidences
   * - ``dep_flags``
     - out
     - 8
     - ``clk``
     - east
     - two 4-bit flag sets
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 50 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring-domain reset, active low
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - north
     - command bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - north
     - command bit
   * - ``ring_si``
     - in
     - 1
     - ``ring_clk``
     - north
     - serial data in
   * - ``ring_so``
     - out
     - 1
     - ``ring_clk``
     - north
     - serial data out; register output
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - north
     - chain inputs (chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - north
     - chain outputs; 0 in the RTL, connected at scan insertion

Every ``dep_`` output and ``stk_ready`` come straight from registers.
``dep_sof``, ``dep_eol`` and ``dep_eof`` are 0 while ``dep_valid`` is 0.

Stack format
------------

Each lane's 120 bits hold twelve 10-bit unsigned samples. Lane 0 is
``stk_data[119:0]`` and lane 1 is ``stk_data[239:120]``, with the same layout
at an offset of 120.

.. list-table::
   :header-rows: 1

   * - Bits (lane 0)
     - Sample
   * - 10k+9 : 10k, k = 0 to 5
     - Gray frame Gk; G0 carries the most significant Gray bit
   * - 69:60
     - all-on reference W
   * - 79:70
     - all-off reference B
   * - 10k+89 : 10k+80, k = 0 to 3
     - phase frame Ik, shifted by k quarter periods

A frame is a sequence of rows of 512 beats (1,024 pixels). The first beat of
a frame carries ``stk_sof``, the last beat of each row ``stk_eol`` and the
last beat of the frame ``stk_eol`` and ``stk_eof``. A frame may have any
number of rows, one included.

Depth format
------------

.. list-table::
   :header-rows: 1

   * - Bits (lane 0)
     - Lane 1
     - Field
   * - ``dep_depth[15:0]``
     - ``dep_depth[31:16]``
     - depth, unsigned
   * - ``dep_conf[7:0]``
     - ``dep_conf[15:8]``
     - confidence: the pixel's reliability, or 0 if the pixel is not usable
   * - ``dep_flags[0]``
     - ``dep_flags[4]``
     - not usable: a completed-row pixel, low contrast or low modulation
   * - ``dep_flags[1]``
     - ``dep_flags[5]``
     - period corrected by one
   * - ``dep_flags[2]``
     - ``dep_flags[6]``
     - a correction was refused at period 0 or 63
   * - ``dep_flags[3]``
     - ``dep_flags[7]``
     - depth saturated at 0 or 65,535

From release 2.0 a saturated depth also makes the pixel not usable (section
*Revision 2.0*).

The output frame of an input frame of R rows has R rows of 512 beats. Output
row r leaves while input row r+1 arrives, and the last row leaves in the 512
cycles after the input frame ends. Pixel (r, c) leaves 512 + 14 + 2D cycles
after its stack is accepted at the sustained rate (532 at D = 3), where D is
``POLY_DEGREE``. Gaps in ``stk_valid`` appear in the output one row later.

Control ring
------------

The ring is a shift register of N bits on ``ring_clk``, N = 30 + 240 (D + 1)
(990 at D = 3). ``ring_shift`` and ``ring_update`` are sampled at every edge:

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_update``
     - Command
   * - 0
     - 0
     - hold
   * - 1
     - 0
     - shift: bit i moves to bit i+1, ``ring_si`` enters bit 0, and
       ``ring_so`` shows bit N-1
   * - 0
     - 1
     - write: copy the shift register into the shadow and start a transfer,
       unless refused
   * - 1
     - 1
     - capture: load the status word into bits N-1 to N-14 (status bit s into
       bit N-1-s), with no write

To write a configuration, shift in its N bits, bit N-1 first, then write. To
read status, capture and then shift 14 times: status bit 0 is on
``ring_so`` after the capture and bit s after s further shifts. The shift
register is not cleared by a write or a capture. A configuration is applied
from the first frame whose ``stk_sof`` enters the decoder after the pixel
side has taken the transfer (status bit 1 falls soon after).

Configuration fields
--------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Width
     - Reset
     - Field
   * - 0
     - 10
     - 0
     - contrast threshold Tc: a pixel with W < B + Tc has low contrast
   * - 10
     - 8
     - 0
     - modulation threshold Tm: a pixel whose reliability is below Tm has low modulation
   * - 18
     - 12
     - 0
     - wrap window Ww, in 1/4096 of a period
   * - 30 + 40 (6k + f)
     - 40
     - 0
     - field f of coefficient k, k = 0 to D, signed, 22 fractional bits

Bit i of a field is shift-register bit offset + i. The fields f of each
coefficient, in the notation of the specification, are
0: v0 (value at column 0, row 0), 1: dc0 (first column difference), 2: dcc
(second column difference), 3: dr0 (first row difference), 4: drr (second row
difference), 5: dcr (mixed difference). The coefficient's value at column c
and row r is ``v0 + dc0 c + dcc c (c - 1) / 2 + dr0 r + drr r (r - 1) / 2 + dcr c r``,
and the depth is ``sum over k of a_k u^k`` with u the absolute phase over
2^18, in 1/256 of a depth unit.

The reset column is the value in the decoder after ``rst_n`` when no shadow
is valid. The shadow's data have no reset.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Domain
     - Meaning
   * - 0
     - ``shadow_valid``
     - ring
     - the shadow holds a written configuration
   * - 1
     - ``busy``
     - ring
     - a transfer or a reload is outstanding, the reload from about two ring
       cycles after ``rst_n`` falls until it ends after the release; a write
       now is refused
   * - 2
     - ``refused``
     - ring
     - sticky: a write was refused
   * - 3
     - ``pending_full``
     - pixel
     - a taken configuration waits for the next ``stk_sof``
   * - 4
     - ``frame_open``
     - pixel
     - a frame is open in the input stage, from its ``stk_sof`` beat until
       its last beat, padding included, has entered S0
   * - 5
     - ``marker_error``
     - pixel
     - sticky: a marker error has been seen
   * - 13:6
     - ``error_count``
     - pixel
     - marker errors, saturating at 255

Ring-side bits reflect every command before the capture. Pixel-side bits
arrive through two-stage synchronizers and are a few ring cycles old. Sticky
bits and the count are cleared only by their domain's reset.

Resets
------

Both resets are asynchronous and active low. The minimum length of each is
2 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports after release
   * - ``rst_n``
     - pipeline, input stage, flush, pending and active configuration,
       pixel-side status; the output stops where it stands
     - shadow, ring state
     - ``stk_ready`` rises once the synchronizers have settled and the last
       written configuration has been taken again (or none is valid); beats
       are then discarded until a ``stk_sof``
   * - ``ring_rst_n``
     - shift register, shadow valid bit, request, ring-side status
     - decoder configuration, pixel side
     - the first command taken is the one sampled at the third ``ring_clk``
       edge after the release

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write while a transfer or reload is outstanding
     - refused; the shadow is unchanged, ``refused`` is set
   * - capture while busy
     - status is loaded; nothing is written and ``refused`` is unchanged
   * - transfer requested between a frame's ``stk_sof`` and its first output row
     - waits until the frame's steppers have loaded, then is taken and
       applies to the next frame
   * - transfer taken at the edge where a ``stk_sof`` beat enters the decoder
     - applies to that frame
   * - ``rst_n`` during a transfer
     - the pixel side forgets it; the ring's request still stands and the
       copy is taken again after the release
   * - write while ``rst_n`` is low
     - refused; the reload after the release brings the shadow as it stands
   * - ``rst_n`` with a valid shadow and no transfer
     - the pixel side asks the ring for a reload and takes the shadow again
       before ``stk_ready`` rises
   * - ``ring_rst_n`` before the pixel side has taken the copy
     - the transfer is cancelled; ``shadow_valid`` reads 0
   * - ``ring_rst_n`` after the pixel side has taken the copy
     - the copy stands, and the decoder uses it from the next frame
   * - both resets together
     - the decoder runs on the reset configuration until a new write
   * - ``stk_sof`` while a frame is open
     - the open frame ends (its row is completed first if needed) and its
       output is finished by the flush; a marker error is counted
   * - output frames back to back
     - the last row of frame N and row 0 of frame N+1 share no resource: the
       flush uses the read ports while row 0 only writes
   * - port 0 and port 1 of a row-buffer macro on one word
     - never happens

Revision 2.0
------------

Release 2.0 changes the meaning of one flag bit in each lane and the
confidence that goes with it. Every port, format, latency and ring field is
that of release 1.2.

.. list-table::
   :header-rows: 1

   * - Bit (lane 0)
     - Lane 1
     - Releases 1.1 and 1.2
     - Release 2.0
   * - ``dep_flags[0]``
     - ``dep_flags[4]``
     - not usable: a completed-row pixel, low contrast or low modulation
     - not usable: a completed-row pixel, low contrast, low modulation or a
       saturated depth (``dep_flags[3]``, lane 1 ``dep_flags[7]``)
   * - ``dep_conf[7:0]``
     - ``dep_conf[15:8]``
     - the pixel's reliability, or 0 if the pixel is not usable
     - the same rule, so a saturated pixel has confidence 0

A saturated pixel keeps its depth (0 or 65,535) and its saturated flag. A
packer that selects points by the not-usable flag or the confidence drops it
in release 2.0 and keeps it in release 1.2.
