Anthurium-IRB design review
===========================

The plan was reviewed against the requirements before any design work. Every finding
below is a concrete case worked through the plan step by step, and the plan was
changed as the fix column says. A second review, of the two resets across the clock
domains, added the cases SR-1 to SR-3.

Testbench runs are named by their ``test=`` plusarg, and flow runs by their stage.
The status column gives the result of the covering runs in release 1.1, from the
make signoff run that built the frozen database r29 and its ECO r30 on the RTL
frozen at ab7247f. There the testbench passed on the
RTL in four-state simulation with assertions on and in the sign-off command's bench
and gate-level checks, on the routed netlists of the frozen and ECO databases. The
layout check passed on the placed and routed layouts of both databases, and the
crossing check of both sign-off runs passed.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - The benchmark layer, with the line buffer read only on rows not under write,
       has two output rows left when expansion ends (2,640 to 4,200 cycles). With
       the SE phase the layer takes 66,947 to 68,720 cycles.
     - high
     - The depthwise unit also reads the row under write, at least one pixel behind.
       A line-buffer write waits in a one-word register for a cycle in which its
       macro is not read. The budget becomes 65,630 to 66,770 cycles, and the SE
       weights are staged in free bank space if the model leaves under 2%.
     - ``test=workload`` (``FIGURE layer_cycles`` at most 68,000, beside the
       model's count), and the line-buffer assertion in every run
     - passes: 65,902 cycles, model 65,864; SE weights staged because the model first left 1.56%
   * - DR-2
     - A residual layer in projection, with ``act_in_tvalid`` low for 300 cycles in
       the second pass. Pixel 50's sums drain with pixel 49's residual, because the
       array cannot stall after issue.
     - high
     - With the residual on, the last step of each projection group waits until the
       group's residual bytes are in the pixel buffer, which keeps them until the
       group drains.
     - ``test=stress`` (``act_in`` gaps of up to 400 cycles in the residual pass)
     - passes
   * - DR-3
     - ``noc_rst_n`` pulses alone at FC1 step 200 of the benchmark. The decoder
       still expects 640 SE beats, and the header of a resent packet is taken as
       weights. A ``core_rst_n`` in projection leaves ``act_out`` without
       ``tlast``.
     - high
     - The core-side copy of ``noc_rst_n`` returns the decoder to a packet boundary
       and drops the cut packet. The phase that was consuming it restarts from its
       first step after the resend, and gates are written only in FC2. After
       ``core_rst_n`` the engine is idle, the output frame ends without ``tlast``
       and is discarded, and both streams resend.
     - ``test=noc_reset`` (FC1 of the benchmark), ``test=largest`` (late load of the
       64-256-64 layer), ``test=core_reset`` (truncated output frame)
     - passes
   * - DR-4
     - ``core_rst_n`` falls 0.2 ns after an edge with ``act_in_tvalid`` high.
       ``act_in_tready`` comes from a register with a synchronous reset and stays
       high to the next edge, so a beat is accepted while the pixel buffer resets.
       The same holds for ``act_out_tvalid`` and ``noc_tready``.
     - high
     - The handshake outputs are gated after their registers by the synchronizer of
       the covering reset, which falls at once on assertion. Under ``core_rst_n``,
       ``noc_tready`` falls from a ``noc_clk`` register instead (SR-1).
     - ``test=noc_reset`` and ``test=core_reset`` (each reset 0.2 ns after an edge
       with every stream active, no handshake under a covering reset, an access in
       the first cycle after release)
     - passes
   * - DR-5
     - 21x21 at stride 1 with 24, 72 and 24 channels is 31,752 B of depthwise
       output and is accepted, but at 5 padded words a pixel it needs 2,205
       frame-buffer words of 2,048. 7x7 with 64, 240 and 40 channels is 27,200 B of
       weights and parameters but 1,062 pair-words of 1,024.
     - high
     - The frame buffer is stored packed in projection read order, with a merge
       register and read-modify-write at strip edges. The bank fit is counted in
       pair-words, and a layer over 1,024 takes the late projection load.
     - ``test=packed`` (both layers against the model, and the frame-buffer address
       assertion), ``test=fbuf_full`` (seed 901, 16x16 at 128 expansion channels,
       exactly 32,768 B in all 2,048 frame-buffer words, and seed 902, 5x29 at 226
       channels, 32,770 B and rejected)
     - passes; the 7x7 layer runs at 2x3 pixels, since the fit is in the weights
   * - DR-6
     - 28x28 at stride 2 with 32, 160 and 32 channels has 31,360 B of output but a
       4,480 B input row, and a 4x32 frame at 256 channels has an 8 KiB row. The
       decoder would reject both, although the requirements admit them.
     - high
     - A layer whose input row exceeds 256 line-buffer words runs in vertical
       strips, with the overlap columns computed again. The input arrives strip by
       strip, and the frame buffer is addressed as the whole frame.
     - ``test=strips`` (both layers against the model, a strip row of 256 words),
       ``test=errors`` (a row of 512 words), ``test=lbuf_row`` (single-strip rows
       of exactly 256 words in seeds 1001 to 1003, and rows of 258 and 272 words
       rejected in seeds 1004 and 1005)
     - passes; the 28-pixel row runs at 8 rows to keep the bench short. No row of
       257 words can be configured, because 257 is prime
   * - DR-7
     - The SE packet ends with ``tlast`` at beat 1,000 of 1,040. Framed by length,
       the next layer's header becomes weights. Framed by ``tlast``, the SE phase
       waits behind a packet that waits for the layer, a deadlock. A layer that
       fails a check has no defined outcome, and its input frame blocks.
     - medium
     - Packets are framed by ``tlast`` and their lengths are checked. A short packet
       is padded with zero weights and a long one is cut. A rejected layer consumes
       its input and sends a frame of its zero point. Each case sets the sticky
       ``status_error`` output.
     - ``test=errors`` (short and long SE packets, an unknown type between SE
       packets, a layer failing each check, each followed by a legal layer)
     - passes
   * - DR-8
     - 36 columns on the benchmark give groups of 36, 36, 36, 36 and 16 channels.
       Each full group drains 36 results through one requantizer against 32 MAC
       cycles, so a pixel takes 176 cycles instead of 160 and the layer misses
       68,000.
     - medium
     - A group takes the larger of its inputs and the previous group's channels.
       The plan keeps 32 columns. 40 columns gain only with a drain of two results
       and two pair reads a cycle.
     - the model's cycle count at the column count chosen after trial synthesis,
       confirmed by ``test=workload``
     - decided: 32 columns (runs, column count record)
   * - DR-9
     - The 13 fakeram_256x128 and the register file of the north row are 225.7 um.
       Seven 14 um channels with 2 um halos make 351.7 um against a core of about
       345 um.
     - medium
     - Halos of 1 um, for 337.7 um. If the core comes out narrower, the parameter
       and pooling stores move beside the depthwise unit in the middle row.
     - floorplan stage, and the CI floorplan check (macro legality, keep-outs,
       orientation)
     - passes on the placed layout and on the routed layouts of both databases
       (r29, r30)
   * - DR-10
     - Reserved M7 tracks at a 192 nm pitch leave 96 nm between them after spacing,
       and the M7 width table allows only 32 nm there, so any ordinary M7 strap
       covers a reserved track.
     - medium
     - No M7 straps. M7 holds only 32 nm via landings between M6 and M8 on
       unreserved tracks, and the reservation is drawn before the grid.
     - CI floorplan check (no M7 shape on a reserved track), on the placed design
       and again after routing
     - passes on the placed layout and on the routed layouts of both databases
       (r29, r30)

Static IR drop was not computed in this review, because the plan gives no strap
pitch or width. The sign-off IR check settles it: 0.82% on VDD and 2.27% on VSS
in r29, and 0.82% and 2.28% in r30, against 2.5%.

Reset review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SR-1
     - Each reset asserts asynchronously inside the other clock domain.
       ``noc_rst_n`` falling 10 ps before a ``core_clk`` edge hits the decoder's
       synchronous-reset inputs in their setup window, which gives a partial reset,
       metastability or a bank write with a cleared address. ``core_rst_n`` drops
       ``noc_tready`` at any point of the ``noc_clk`` cycle into a NoC source that
       is not in reset.
     - high
     - Each reset reaches the other domain through a two-flop synchronizer on both
       edges (anthurium_reset_cross). The decoder stops FIFO reads and bank writes
       on the synchronized view, and ``noc_tready`` falls from a ``noc_clk``
       register on ``core_rst_n``. The FIFO pointers never reset on one side alone,
       and the reading side flushes instead.
     - ``test=noc_reset`` and ``test=core_reset`` (resets 0.2 ns after an edge), and
       the sign-off crossing check
     - passes; the crossing check passes on the routed netlists of both levels
       (r29, r30)
   * - SR-2
     - ``noc_rst_n`` alone loses packets already accepted into the FIFO (the next
       layer's CONFIG, or the end of FC1 while FC2 has started), and the NoC cannot
       tell which.
     - high
     - Every header carries a sequence number. After ``noc_rst_n`` the NoC resends
       from the running layer's CONFIG, and the decoder discards the packets that
       it had completed.
     - ``test=noc_reset``, ``test=largest``
     - passes
   * - SR-3
     - After ``core_rst_n`` alone, the rest of a cut NoC packet would be parsed as a
       header, since the source keeps ``tvalid`` and its beat as AXI4-Stream
       requires.
     - high
     - A packet-open flag at the NoC port, cleared only by ``noc_rst_n`` or
       ``tlast``. After a core reset the remaining beats through ``tlast`` are
       discarded.
     - ``test=core_reset``
     - passes

Cases settled by the specification
----------------------------------

The cases SR-4 to SR-6 need no change to the plan, because the specification
already settles them. The fix column names the section that does.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SR-4
     - A 5x12 layer with 16, 50 and 16 channels needs 48 line-buffer words a row
       and fits one strip, but the compiler sends it in strips of 5 output columns
       (6, 7 and 3 input columns). An engine that derived the strip width from the
       row fit would take these pixels as whole rows. A width of 0, or one above
       Wout, gives no strip count at all.
     - medium
     - None needed. Ws is byte 8 of the first CONFIG beat and is used as sent
       (Anthurium-IRB specification, CONFIG payload and Strips). Check 4 rejects
       Ws = 0, Ws above Wout and a strip row over 256 words (Anthurium-IRB
       specification, Configuration checks).
     - ``test=random`` (seed 203 at Ws = 5 on a layer that fits one row, 205 at
       Ws = 2 with stride 2), ``test=strips`` (401 at Ws = 12, 402 at Ws = 14),
       ``test=lbuf_row`` (1005 at Ws = 15, a 272-word row, rejected),
       ``test=errors`` (810 at Ws = 0, 812 at Ws = 4 with Wout = 3, 811 at a
       512-word row)
     - passes
   * - SR-5
     - The NoC sends the next layer's CONFIG after FC1 and leaves out FC2. The SE
       phase waits for FC2 beats while the CONFIG waits for the layer to finish,
       a deadlock. A late-load layer without its LATE packet waits the same way
       before the projection.
     - medium
     - None needed. A CONFIG that arrives in running before a packet that the
       layer still needs makes the missing packets count as empty with an error,
       and the layer completes. A missing FC packet of a staged layer is staged as
       zeros, and a missing LATE packet writes nothing (Anthurium-IRB
       specification, Layer states).
     - ``test=errors`` (817, staged FC2 left out), ``test=missing`` (1101,
       streamed FC2 left out; 1103, LATE left out with streamed SE weights; 1105,
       FC2 and LATE left out of a staged late-load layer; 1201, a legal staged
       late-load layer)
     - passes since the sequencer fix (below), which the RTL frozen at ab7247f
       holds; 1105 and 1201 hung on the RTL frozen at c283728
   * - SR-6
     - A 5x5 layer at stride 2 with the residual flag set fails check 3. If the
       rejected layer took one ``act_in`` pass, its residual pass would become the
       next layer's input. Its FC1 packet must not start a layer.
     - medium
     - None needed. A rejected layer consumes ``act_in`` through the second beat
       with ``act_in_tlast`` when the residual flag is set, and sends a frame of
       ``zp_out`` (Anthurium-IRB specification, Configuration checks). In the
       rejected state every packet but CONFIG is dropped without a further error
       (Anthurium-IRB specification, Layer states).
     - ``test=errors`` (808, 5x5 at stride 2 with the residual flag; 809, 16 input
       and 24 output channels with the residual flag; each sent with WEIGHTS,
       DWPARAM, FC1 and FC2 packets and followed by a legal layer)
     - passes

The sequencer at c283728 cleared its record of the late load (``late_seen``) for as
long as the FC1 phase lasted. In a staged layer the decoder takes the LATE packet as
soon as FC2 is staged, which can be before the FC1 phase ends. The completion pulse
was then lost, and the sequencer stayed in its late-load wait until the testbench
watchdog fired. Seed 1105 lost the pulse of its empty LATE packet during the
expansion, and seed 1201 lost that of its 72-beat LATE packet during FC1, although
its traffic is legal. Streamed late-load layers (``test=largest``, ``test=missing``
seed 1103) end their LATE packet in the FC2 phase or later and passed, as did seed
204 of ``test=random``, whose 418-beat LATE packet ends after FC2. The record is now
cleared only while the sequencer is idle, so it holds from the layer start to the
projection, and ``test=missing`` joined the sign-off bench with the fix.
