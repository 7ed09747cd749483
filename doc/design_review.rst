Anthurium-IRB design review
===========================

The plan was reviewed against the requirements before any design work. Every finding
below is a concrete case worked through the plan step by step, and the plan was
changed as the fix column says. A second review, of the two resets across the clock
domains, added the cases SR-1 to SR-3. A third review read revision 1.2, in which a
gap in the sequence numbers and a bank or parameter-store write past the end set
``status_error``, against the revised specification and the decoder with its planned
patch, and added RV-1 to RV-15. That review was a reading only. Its fix column
gives the change proposed to the specification or the patch. Its status column gives
the result of the revision 1.2 testbench on the patched RTL, in four-state
simulation (make sim-revision) and in the bench and gate-level runs of the sign-off
of the metal fix r31. The layer numbers in its covered-by column are the review's;
the revision 1.2 bench record maps them to the layers of the cases.

Testbench runs are named by their ``test=`` plusarg, and flow runs by their stage.
In the plan and reset reviews, the status column gives the result of the covering
runs in release 1.1, from the make signoff run that built the frozen database r29 and
its ECO r30 on the RTL frozen at ab7247f. There the testbench passed on the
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

Revision 1.2 review
-------------------

Revision 1.2 changes only ``status_error``. A header ahead of the expected sequence
number sets it, and so does a WEIGHTS, LATE or DWPARAM beat that is dropped past
pair-word 1023 or parameter-store word 255. Each case below was worked through the
Packet handling section of the specification and through the decoder with the patch,
cycle by cycle where the decision step matters. A fix of "none needed" names the rule
that settles the case. A scan of the eleven committed case streams found no sequence
gap and no beat past the end, so every existing layer keeps its expected status in
revision 1.2. The runs below gain the new cases as further layers or cuts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RV-1
     - Distances at the wrap. Expected 65535 and a header numbered 65535 give
       distance 0, and the 16-bit add then expects 0. A copy of packet 65535 at
       expected 0 has distance 1 and is discarded, as is a stale header at distance
       exactly 32767. A header at expected + 32768 (distance 32768) and a header
       numbered 0 at expected 65535 (distance 65535, one packet lost) are taken with
       the error. The patch takes bit 15 of ``seq_distance`` as ``ahead`` and a
       non-zero distance with bit 15 clear as ``behind``, so each non-zero distance
       falls in exactly one range, as in the specification.
     - low
     - None needed. Both ranges are given in Sequence numbers and in the Revision
       1.2 subsection. A header 32768 away cannot be told from one 32768 behind, and
       the specification takes it as ahead.
     - ``test=stress`` (its stream already crosses the wrap in order; new layers add
       the copy of packet 65535, distances 32767 and 32768, and packet 65535 lost)
     - passes on the patched RTL (make sim-revision, and the bench and gate-level runs of the r31 sign-off)
   * - RV-2
     - ``noc_rst_n`` in a layer after the decoder has completed its CONFIG (number
       c) and 32767 further packets, for example many one-beat WEIGHTS packets. The
       decoder expects c + 32768, so the resent CONFIG lies 32768 away and is taken
       again as a new CONFIG, which replaces the configuration in loading or waits
       or fills in running. Release 1.1 does this without an error, revision 1.2
       with one. The statement that a resend is no error rests on an unstated bound.
     - low
     - Specification text in Sequence numbers: from a layer's CONFIG to the end of
       that layer, the NoC sends at most 32767 packets, the CONFIG included. The
       patch needs no change.
     - no run. The case generator should assert the bound on every stream that it
       writes.
     - fixed in the specification (Sequence numbers); the case generator asserts the bound on every stream
   * - RV-3
     - Layer N fails its check, and its FC2 and the CONFIG of layer N+1 are in the
       ingress FIFO when ``noc_rst_n`` asserts. The decoder is in the rejected state,
       which the Layer states table does not call running. Read as "no layer runs",
       the NoC resends from the last CONFIG, that of N+1, and N's FC2 is never
       decided. The CONFIG of N+1 then lies one ahead, and revision 1.2 reports an
       error for layer N+1, whose packets all arrived. Release 1.1 drops the FC2
       without an error in either reading.
     - medium
     - Specification text in Resets and in the Revision 1.2 subsection, and the same
       in the interface notes: after ``noc_rst_n`` the NoC resends from the CONFIG
       of the layer that is running or rejected (the oldest layer whose output frame
       has not ended), and from the last CONFIG only when the engine is idle or
       loading. The testbench already resends this way.
     - ``test=noc_reset`` (rejected layer 606 whose FC2 is held back from the first
       pass, the reset while the CONFIG of 607 waits for the rejected frame, 0 for
       607 in both releases)
     - fixed in the specification (Resets, Revision 1.2) and the interface notes; test=noc_reset passes on the patched RTL.
       The case that this rule leaves, a rejected layer that has finished while its
       last packet is still dropped, is RR-8
   * - RV-4
     - The first header after ``core_rst_n``. The reset clears ``expected_valid``,
       and the patch gates ``ahead`` with it, so that header is never ahead. In
       ``test=core_reset`` the resent CONFIG lies behind the number expected before
       the reset and is taken. A resend numbered ahead of that number is taken in
       the same way. The reset also clears ``status_error``, so the resent layer
       reports only its own errors.
     - low
     - None needed. After ``core_rst_n`` nothing is expected and the first header is
       taken (Anthurium-IRB specification, Sequence numbers and the Revision 1.2
       table).
     - ``test=core_reset`` (the NoC source adds 32768 to every sequence number after
       the first reset and 16384 more after the second, 0 for both layers in both
       releases)
     - passes on the patched RTL
   * - RV-5
     - ``noc_rst_n``, as seen on ``core_clk``, in each decoder step, then the resend.
       HEADER: no packet is open, and the resent completed packets are behind.
       DECIDE: ``decide_apply`` is gated by the reset, so the header is dropped
       undecided and sets nothing. PAYLOAD: the cut packet has not moved the
       expected number, and its resend carries exactly that number. CHECK: the step
       ignores the reset and runs to ``check_end``, which advances the expected
       number, so the resent CONFIG is behind. An FC or LATE packet cut in the
       discarded tail of a long packet has already advanced ``se_wanted``, and its
       resend is dropped as out of order with an error, which that long packet
       sets in release 1.1 as well.
     - low
     - None needed. No step lets a resend from the running layer's CONFIG look
       ahead, so the Revision 1.2 subsection is exact for sequence numbers.
     - ``test=noc_reset`` (the three existing cuts in PAYLOAD stay 0, and new cuts
       after the last beat of the CONFIG of layer 605 land in PAYLOAD, CHECK and
       HEADER, 0 in both releases)
     - passes on the patched RTL
   * - RV-6
     - Layer N runs with every packet taken, a packet after its FC2 is lost, and the
       CONFIG of N+1, one ahead, waits in DECIDE with ``decide_hold``. The expected
       number changes only at ``check_end`` or ``payload_done``, never in DECIDE, so
       the header is judged when it is decided after ``layer_done``. Because
       ``proj_done`` and ``layer_done`` are registered, the flag rises two cycles
       after the testbench checks layer N, and ``packet_error`` keeps it through
       ``check_end``. N reports 0 and N+1 reports 1. A ``noc_rst_n`` while the
       CONFIG waits drops it undecided, and a resend that holds the lost packet
       leaves no error.
     - low
     - None needed. The Revision 1.2 subsection says that a waiting header sets the
       error once it is decided.
     - ``test=missing`` (1113 and its filler, 0 and 1 in revision 1.2, 0 and 0 in
       release 1.1), ``test=noc_reset`` (RV-3's case)
     - passes on the patched RTL
   * - RV-7
     - A streamed layer's FC2, numbered n, is lost, and the next CONFIG (n + 1)
       arrives in running. The first decision is a fill, with ``decide_error`` and
       ``ahead`` both set. The fill leaves the expected number at n, and with the
       late load a second fill follows for LATE. After ``layer_done`` the CONFIG is
       decided again, still ahead, so ``check_end`` keeps the flag. Layer N reports
       1 in both releases, and N+1 reports 0 in release 1.1 and 1 in revision 1.2
       although its own packets arrived. An FC2 left out without using a number
       gives 0 for N+1 in both.
     - low
     - None needed for the behaviour, which the clearing rule settles. The Revision
       1.2 subsection should say in one sentence that a packet lost just before a
       CONFIG is also reported on the layer of that CONFIG.
     - ``test=missing`` (1109, streamed FC2 lost, and 1111, LATE of a staged
       late-load layer lost, each with its filler)
     - passes on the patched RTL; the Revision 1.2 subsection says it
   * - RV-8
     - A clean CONFIG clears the flag before the layer that the loss affects has
       run. (a) In loading a WEIGHTS packet is lost, the next WEIGHTS is ahead, and
       a second CONFIG, which the interface notes allow, replaces the configuration
       and clears the flag. The layer runs on banks without the lost words and
       reports 0. A WEIGHTS beat past the end followed by a second CONFIG ends the
       same way. (b) The FC1 of layer N is lost. FC2 arrives ahead in loading and is
       dropped with the error, and the CONFIG of N+1 replaces N's configuration and
       clears it. N never runs, and N+1 takes N's input frame and reports 0. (c) The
       CONFIG of N is lost, its other packets are dropped in idle with the error,
       and the CONFIG of N+1 clears it before N+1 takes N's input frame. Only a loss
       just before a CONFIG survives, because the first packet after a gap moves
       the expected number on.
     - high
     - Specification text and patch. A revision 1.2 error set in idle or loading is
       held until the next layer starts or is rejected, and a CONFIG that ends
       before then keeps ``status_error`` set. In the patch, a flag set by ``ahead``
       at ``decide_apply`` or by ``past_end_error`` in idle or loading, and cleared
       at ``decide_go``, at ``check_end`` with ``check_fail`` and by ``core_rst_n``,
       joins ``packet_error`` and ``check_fail`` at ``check_end``. The specification
       should also say that after a lost CONFIG or FC1 every later layer takes the
       previous layer's input frame, and that only ``core_rst_n`` with both streams
       resent corrects this.
     - ``test=missing`` (1115 lost FC1, 1117 lost CONFIG, 1119 lost WEIGHTS before
       a second CONFIG), ``test=errors`` (831, a beat past the end before a second
       CONFIG)
     - open: revision 1.2 keeps the clearing rule, so a clean CONFIG still clears the flag before the affected layer runs. No case and no change; listed for a later revision
   * - RV-9
     - A CONFIG one ahead in idle passes its check. ``packet_error`` is
       ``length_error`` or ``ahead``, so ``check_end`` writes 1, and the layer
       loads and runs with the flag set. The same CONFIG failing check 1 gives a
       rejected layer, as in release 1.1. In the rejected state an ahead packet of
       any type sets the flag, which ``check_end`` of the rejected CONFIG has
       already set, and only the next CONFIG or ``core_rst_n`` clears it.
     - low
     - None needed. The clearing rule in ``status_error`` and in the Revision 1.2
       subsection covers both results of the check.
     - ``test=missing`` (1121, a rejected layer with its FC2 lost, then a legal
       layer whose CONFIG is ahead, 0 in release 1.1 and 1 in revision 1.2; a
       second ahead CONFIG that fails check 1)
     - passes on the patched RTL
   * - RV-10
     - Staged FC packets, and fills staged as zeros, go to ``SINK_STAGE``, which
       ``past_end_error`` does not test. Check 6 keeps ``se_base`` plus the staged
       words within 1024, and the used length bounds the staged beats (extra beats
       of a long packet are not taken, a short one is padded up to L), so the last
       staged beat is written at pair-word 1023 at most. A lost staged FC1 or FC2
       behaves as in RV-7 and RV-8.
     - low
     - None needed. Configuration checks (check 6) and Used length.
     - ``test=errors`` (832, a staged region that ends at exactly pair-word 1023, 0
       in both releases)
     - passes on the patched RTL
   * - RV-11
     - Write addresses at the ends. ``write_word`` has 17 bits and rises at most by
       32767 (banks) or 65534 (parameter store) from the 16-bit header address, so
       it never wraps. The patch tests bits 16:10 and 16:8, the terms that keep the
       beat out of the write queue in release 1.1, so the error marks exactly the
       dropped beats. WEIGHTS at 1023 with 2 beats fills both halves of 1023, and a
       third beat goes to 1024 with the error. At 1020, 8 beats end on 1023 and a
       ninth is dropped. An address of 1024 or 0xFFFF drops every beat. DWPARAM at
       255 with 1 beat and at 240 with 16 beats end on 255, and one more beat is
       dropped. WEIGHTS or DWPARAM dropped for its state writes nothing, so only the
       error of release 1.1 applies.
     - low
     - None needed. Weight-bank packets, DWPARAM packets and the Revision 1.2 table.
     - ``test=errors`` (819 to 826, one case a layer, written outside the layer's
       own regions; 827, a rejected layer with WEIGHTS at 1023)
     - passes on the patched RTL
   * - RV-12
     - Short and long packets that also overflow. A WEIGHTS header at 1022 with
       length 6 and ``noc_tlast`` after 2 payload beats supplies 4 zero beats, and
       the two at pair-word 1024 are dropped with the error beside the short error.
       At 1022 with length 4 and 3 extra beats, the extra beats are discarded as a
       long packet and never addressed. A header at 1024 or 0xFFFF with length 0
       has no beat to drop.
     - low
     - None needed. Used length decides which beats are written. The short and long
       packets give 1 in both releases, the empty one 0.
     - ``test=errors`` (828 short, 829 long, 830 empty)
     - passes on the patched RTL
   * - RV-13
     - The new error against ``check_end`` and the write queue. ``check_end``
       assigns the flag from ``packet_error`` and ``check_fail``, so an error in
       the same cycle would be lost, but ``past_end_error`` needs ``beat_take``,
       which only the PAYLOAD step gives. The error is raised as the beat is taken,
       not as the queue writes, so the reset of the queue by ``noc_rst_n`` cannot
       lose it. A dropped beat still waits for a free queue slot, as in release
       1.1, so no cycle count changes. The flag survives ``noc_rst_n``, and the
       resent packet raises it again at the same beat.
     - low
     - None needed.
     - ``test=noc_reset`` (layer 604, a WEIGHTS packet from 1020 with 12 beats, cut
       before and after its first beat beyond, 0 in release 1.1 and 1 in revision
       1.2)
     - passes on the patched RTL
   * - RV-14
     - A testbench written from Sequence numbers alone takes an ahead header without
       an error, since that subsection says that any other number is taken and,
       unlike the Weight-bank and DWPARAM subsections, does not point to the
       Revision 1.2 subsection. The ``status_error`` subsection sets the flag for
       "each error above", and the revision 1.2 errors are defined below it.
     - low
     - Specification text: a pointer to the Revision 1.2 subsection in Sequence
       numbers, and "each error of this section" in ``status_error``.
     - reading only
     - fixed in the specification
   * - RV-15
     - The reference model discards behind packets, takes the rest without an error
       and drops beats past the end silently. The case generator would therefore
       expect 0 for every revision 1.2 case above (WEIGHTS at 1023 with 3 beats, for
       example), and the bench would fail on the patched RTL. The interface notes'
       ``status_error`` table lacks both new events.
     - medium
     - The model gains both errors with the patch, and the flag of RV-8 if it is
       taken, with a release setting so that cases can be written for both. The
       interface notes gain two rows that set the flag: a header ahead of the
       expected number, and a bank or parameter-store beat past the end.
     - every case above. The existing streams keep their expected status.
     - fixed: the model gives both errors in revision 1.2, and the interface notes list them. The flag of RV-8 is not in the model

1,250 MHz grade review
----------------------

The grade moves ``core_clk`` to 0.8 ns with ``noc_clk`` at 800 MHz, so the NoC-to-core
ratio goes from 4/3 to 25/16. Its RTL adds a stage inside every multiplier of the 32
columns and the 16 depthwise lanes, with the operand registers and the one-cycle
accumulate loop unchanged, and writes the revision 1.2 decoder change into the RTL.
One review hunted faults at the limits and mode changes of this change: the pipeline
against the issue logic, stalls, flush, resets mid-layer, the cycle budget, and the
bounds that follow the core period.

The review read the released RTL, the grade's changed modules as first written (column,
array, lane, depthwise issue, depthwise unit, decoder), the specification, the
reference model, the testbench and the released constraints, and took slacks from
the sign-off timing of r30 (func, SS) and r31. It also ran the twelve testbench runs of
the grade's design on its RTL at ``+period_ns=0.8``, and ``test=workload`` and
``test=largest`` on the released RTL with the revision 1.2 decoder at 0.9375 and
0.8 ns. A probe of the sequencer's phase, kept outside the project, split the cycle
counts by phase. Figures at 0.8 ns in the sign-off rows are the released slack less
137.5 ps, which is an estimate until the grade's trial reports them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RV-16
     - A column whose accumulator clock is still enabled from the first multiplier
       stage, or an array whose capture tail stays at four. The drain registers copy
       a sum without the group's last product, or with the next group's first. The
       array's assertion compares the capture only with ``drain_left``, so it is blind
       to either mistake.
     - medium
     - Capture tail of five, and the accumulator gate on ``product_valid_q``, as the
       grade's RTL has them. An assertion in the array that a capture follows a cycle
       in which column 0's ``product_valid_q`` was high.
     - every testbench run at 0.8 ns (act_out against the model), and the assertion
     - runs pass (all twelve at 0.8 ns); the assertion is open
   * - RV-17
     - A depthwise issue whose hold phase stays at 10. The last tap now reaches the
       accumulators three cycles after its data, so the holding register takes the
       sums without tap 8. Neither depthwise assertion (hold and parameter load
       against ``select_valid``) fires.
     - medium
     - Hold phase 11, as in the grade's RTL. The selects then run one cycle later, and
       the next word's parameter words load four cycles after the last select instead
       of five. An assertion that ``hold_load`` follows the last ``accum_load`` by
       exactly one cycle.
     - every testbench run at 0.8 ns, and the assertion
     - runs pass; the assertion is open
   * - RV-18
     - Streamed SE with the NoC idle for up to 800 cycles in the SE phase and
       ``act_out`` stalls of up to 60 cycles, as in ``test=stress``. The SE drain check
       (``drain_left`` at most 5) was sized for five cycles from a streamed last step
       to its capture.
     - low
     - None needed. The capture is now six cycles away, so the check keeps one more
       cycle. In expansion and projection the drain never holds, because output
       credits are reserved at issue. Relaxing the check to 6 gained nothing on the
       workload (65,912 either way).
     - ``test=stress``, ``test=random``, ``test=largest`` at 0.8 ns
     - passes
   * - RV-19
     - ``se_abort`` in FC2 of a staged layer. The column's stage valids are reset only
       by ``core_rst_n``, so up to three products of flushed steps (two before) still
       enter the accumulators after the flush.
     - low
     - None needed. The earliest restarted step, a staged FC2 step issued again at once,
       reaches the accumulators eight cycles after the last flushed product, as a first
       step that overwrites them.
     - ``test=noc_reset``, ``test=largest`` at 0.8 ns
     - passes
   * - RV-20
     - Resets mid-layer at the new clock ratio. The cut "start of the late projection
       load, FC2 draining" in ``test=largest`` has no check that it lands while FC2
       drains, and its window is a few beats wide. The CONFIG cuts at 0, 2, 8 and 30
       core cycles are meant to reach the decoder in four different steps.
     - low
     - None needed in the RTL. The new stage valid is reset with the others. At 0.8 ns
       the late-load cut asserts 13 core cycles before FC2 ends (15 in the release at
       0.9375 ns), so it still covers the case.
     - ``test=core_reset``, ``test=noc_reset``, ``test=largest`` at 0.8 ns
     - passes; the decoder steps that the CONFIG cuts reach at 0.8 ns were not measured
   * - RV-21
     - The budget at 0.8 ns. The SE phase was expected to be NoC-bound at about 1,625
       core cycles (1,040 weight beats x 25/16). The benchmark stages its SE weights,
       and the model gives 65,864 cycles at both ratios, because the 1,141 SE beats
       (weights, 100 parameter beats and the FC2 header, about 1,783 core cycles) are
       staged within the depthwise tail: the last FC2 group is staged at cycle 33,192
       and the first FC1 step issues at 33,842. Streamed, the SE phase takes 1,931
       cycles and the layer 67,165, 1.2% under the budget. With the new stage the model
       adds 3 cycles, but the RTL adds 10 (65,902 to 65,912 at both periods): expansion
       and depthwise tail 2, FC1 2, FC2 5 and projection 1. Each staged SE group costs
       one more cycle, which the model's staged-SE term does not follow.
     - medium
     - The model gains a setting for the grade (NoC ratio 25/16, the added stage, and a
       staged SE group that follows the array depth), and the grade's workload case
       carries that figure, leaving the released cases as they are. SE weights stay
       staged in the benchmark, since streamed SE leaves less than 2%.
     - ``test=workload`` at 0.8 ns (``FIGURE layer_cycles`` at most 68,000) beside the
       model's count for the grade
     - passes at 65,912 cycles, 2,088 (3.07%) of margin; the model's grade setting is open
   * - RV-22
     - The revision 1.2 check written into the decoder. In r31 the path from
       ``header_seq`` through ``seq_distance`` and ``ahead`` into ``status_error`` and
       ``packet_error`` is the worst at +53.8 ps, so about -84 ps at 0.8 ns. r30 has no
       revision 1.2 logic (+156.5 ps at the same endpoint), so a list of classes taken
       from r30 alone leaves it out.
     - high
     - Register the sequence distance, or ``ahead`` and ``behind``, a cycle before the
       decide step, so that the flags load from a register.
     - the grade's trial by path class; ``test=missing``, ``test=errors``,
       ``test=noc_reset``, ``test=core_reset``, ``test=stress`` keep their status
     - open
   * - RV-23
     - The reset bound at 0.8 ns. In r30 ``core_rst_n`` reaches ``act_out_tvalid`` with
       +173.1 ps, ``noc_rst_n`` reaches ``noc_tready`` with +176.0 ps (937.5 ps less the
       500 ps output delay), ``core_rst_n`` reaches the synchronous-reset inputs of the
       parameter fetch with +207.0 ps and ``act_in_tready`` with +224.0 ps. At 0.8 ns
       that leaves about +35.6, +38.5, +69.5 and +86.5 ps, and ``noc_tready`` keeps
       300 ps for the whole path from the north edge.
     - medium
     - None in the RTL unless the trial shows a loss. The constraints take every
       crossing and reset bound from the grade's period. The trial lists the reset
       paths as a class of their own.
     - the grade's trial, and sign-off timing (path-delay group, func at SS)
     - open
   * - RV-24
     - Scan and status ports at half of 0.8 ns, 400 ps instead of 468.75 ps. In r30,
       ``scan_in`` to a scan input has +163.3 ps and ``scan_out[20]`` +172.1 ps, about
       +94.5 and +103.3 ps at 0.8 ns. The scan-enable bound in the flow becomes 8 ns,
       shift stays at 10 ns, and scan capture times the functional paths at 0.8 ns with
       both resets held.
     - low
     - None needed.
     - sign-off timing in func, scan_capture and scan_shift
     - open
   * - RV-25
     - Macro read paths at 0.8 ns. In r30 the worst macro output path (a weight bank to
       its data register) has +644.9 ps, about +507 ps at 0.8 ns, against the 0.53 ns
       left after the derated 240 ps access and 30 ps of uncertainty. Macro inputs have
       +436 ps, about +299 ps. These are estimates, since the SRAM view is typical
       only.
     - low
     - None needed.
     - sign-off timing with the derated view
     - open
   * - RV-26
     - The other classes under 137.5 ps in r30: decoder ``line_words`` +61.0 ps,
       projection requantizer activation +73.0 ps, depthwise requantizer products
       +83.4 ps, pointwise requantizer scale +90.5 ps, column products +93.0 ps,
       ``frame_pixels`` +103.4 ps, average multiply +105.9 ps. A ninth depthwise
       requantizer stage would place the last pair of each word with the next word's
       descriptor, because ``word_byte`` and ``word_count`` are loaded again at the end
       of the cycle in which pair 7 is written.
     - medium
     - A stage added to the depthwise requantizer moves the descriptor's load with it,
       and an assertion holds that the descriptor loads only when no earlier requantizer
       stage holds a pair of the previous word.
     - the grade's trial by path class, every testbench run, and the assertion
     - open
   * - RV-27
     - The first multiplier stage holds two 12-bit partial products and the first flag,
       25 flops a multiplier. The 48 multipliers add 1,200 scan flops and 48 clock
       gates, against the 768 flops assumed in the speed grade review.
     - low
     - None in the RTL. The outline is sized from the grade's first synthesis, and the
       chains are balanced with the new flops.
     - the grade's first synthesis and floorplan record, and the chain check
     - open

Macro clock gate review
-----------------------

Release 1.4 gates the clock of every macro of the grade. Each 256x128 wrapper puts a
clock gate in front of its macro's clock pin, enabled by the registered access that
drives the chip enable, and the register file gets one gate on its read clock and one
on its write clock. The chip enables stay connected, and the test enable is
``scan_en``. One review read the change as proposed, with the released wrappers, their
users, the specification, the interface notes, the clock tree hooks and r33's records,
before the RTL was written. It worked the enable cycle, back-to-back accesses, stalls,
the first access after each reset, a reset mid-layer, scan shift and capture, the
enable's setup against the SRAM clock lead at 0.8 ns, and hold at the macro inputs.
Its figures come from the Liberty views and r33's tree-stage database. PR-1 and PR-2
were found in the plan of the change; PR-3 to PR-5 are this review's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - PR-1
     - The block's clock gate wrapper fixes ICGx1, which into the 25 fF macro clock
       pin gives a 220 ps transition at TT and 357 ps at SS, with 179 ps of delay at
       SS and 77 ps at FF. The two SRAM clock delay stages give back only about 35 and
       23 ps, so the lead of the SRAMs on the registers would fall to about 10 ps at FF
       and every macro input would miss its 50 ps of hold. The pre-tree hook takes the
       SRAM clock pins by macro master, which would leave the new gates on the register
       tree.
     - high
     - A wrapper of its own for the macro gate with ICGx8DC (34.5 ps of transition at
       TT into 28 fF by its Liberty), placed beside the pin before the tree. The gates'
       clock pins become the SRAM tree's sinks, and the lead is measured at SS and FF
       in tree-only trials before the full flow.
     - tree-only trials with ``make fast-sram-lead``, sign-off clock slew and hold
     - fixed: in r34 the macro pins' transition is at most 41.1 ps at SS, the lead
       96.2 to 110.5 ps at SS and 64.3 to 75.8 ps at FF, no macro input is under the
       margin, and the sign-off of r34 passes hold at +5.7 ps
   * - PR-2
     - An estimate from the array's reads alone misses the pointwise parameter reads
       on a second weight-bank pair, 9,408 cycles in which four banks are clocked.
     - low
     - The estimate takes each macro's share of clocked cycles from the enables in
       the workload run, which counts those reads (27.25% for each bank).
     - the power record's table by memory, estimate against measured
     - fixed: estimate 65.10 mW, measured 65.10 mW (runs/fast_power.rst)
   * - PR-3
     - The plan's lead of about 100 ps at SS and 62 to 69 ps at FF is that of the
       released grade. r33's tree-stage database gives 87.0 to 91.0 ps at SS and 41.7
       to 55.7 ps at FF. The gate adds 50.5 ps at SS and 25.2 ps at FF, and the two
       stages give back 34 and 22 ps, so with the tree as in r33 every macro pin would
       lose about 3 ps of lead at FF with no stage left to give.
     - medium
     - r33's lead per pin as the bar, and tree-only trials with none, one and two
       stages on one placement. The stage count follows the hold of the macro inputs
       and of the read registers together.
     - the trials' lead reports and hold classes
     - fixed: the register tree of the new placement is 32 ps slower than r33's, so
       the lead grew. Two stages kept: 2,967 hold buffers after the tree against
       4,627 with none, and 34 in front of macro inputs against 711 in r33
   * - PR-4
     - The plan puts every gate at the macro's left edge, but 11 of the 22 macros are
       mirrored and have their pins on the east edge. A gate there would land in a
       back-to-back gap with no rows, or across the macro.
     - low
     - The hook places each gate on the side of its pin, with a message of its own.
     - the lead report's distance from each gate to its pin
     - fixed: the gates stand 2.5 to 4.6 um from their pins in r34
   * - PR-5
     - With a gate on each port, the register file's two clocks come from two cells,
       so a read and a write of one word in one cycle no longer return the old word by
       construction. The pooling store never issues them.
     - low
     - The wrapper asserts that the case never arises, and its comment and the
       interface notes say so in place of the old-word rule.
     - every testbench run with the assertion in place
     - fixed: all twelve runs pass with it (``make sim-fast`` and the sign-off bench),
       and a unit run outside the project that reads and writes one word in one cycle
       fails on it

The review found no fault in the other cases it worked. An access requested at edge N
is passed at edge N+1, the edge at which the macro samples its chip enable today, and
back-to-back accesses and long stalls clock the macro every cycle as before. Every
owner's enable is a register with a synchronous reset, so an access registered at a
reset edge still completes, and the first access after a reset is passed. In scan
shift the gates pass every edge. The enable's setup at the gate is about +350 ps at
SS and its hold about +120 ps at FF. The write-data and read-data gates of the
wrappers do not change. A macro whose clock stops holds its outputs in its model,
and its Liberty view charges the clock pin's energy on every edge that reaches it.

Reset repair review
-------------------

Release 1.5 repairs two faults of the resets and times ``scan_en``, and lays every
level out again. RR-1 to RR-3 are the faults as they were found on the released RTL,
the grade and the constraints. A review then read the repair (the decoder names the
cut SE packet with ``se_abort_fc1``, the issue unit keeps a staged group's flag to its
last step, and the ingress FIFO's write side takes ``noc_rst_n`` through a register
and rebuilds ``wr_bin`` from ``wr_gray``) against the specification's Resets section
and the integration notes, and worked each reset alone and both together around every
FC delivery, a cut LATE packet, short and long reset pulses at swept phases, and scan
shift and capture. It ran the FIFO's unit test at nine seeds and both core periods,
the twelve runs of the released and revision 1.2 benches, a sweep of cuts around each
FC delivery in a copy of the bench, and a mutant of the decoder's new output, all
outside the project. RR-4 to RR-6 are its findings. It found no fault in the repair.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RR-1
     - A staged layer (H 2, W 2, 58-96-34 channels, Csq 63, ``se_base`` 565). The
       FC2 header is taken, and ``noc_rst_n`` reaches ``core_clk`` in the cycle in
       which FC1, all of whose pair-words are written, would be delivered. The decoder
       counts FC1 as cut and takes ``stage_end`` back to 565, while the pointwise unit
       judges from a staged count one cycle old that FC2 was cut and keeps FC1 running.
       Group 1 samples its staged flag from the rewound count and waits at its second
       step for ever.
     - high
     - The decoder gives ``se_abort_fc1`` beside ``se_abort`` and the flush follows
       it. A staged group's flag holds from its check to its last step, a flush or
       init, and an assertion in the issue unit checks the staged count under it.
     - ``test=noc_reset``, its last part: 19 staged layers, ``noc_rst_n`` 0.75 to
       2.55 ns after each FC2 header
     - fixed: ``test=noc_reset`` times out at layer 10 (four-state) or 12 (Verilator)
       on the RTL before the repair, and passes in the bench and gate-level checks of
       all four levels' sign-off (r35, r36, r40, r41)
   * - RR-2
     - ``noc_rst_n`` alone falls just before a ``noc_clk`` edge at which a beat is
       written. The synchronizer output falls at once and removes the enable of
       ``wr_bin``, ``wr_gray`` and the entry's clock gate, which this reset does not
       clear, between two edges, so some pointer bits advance and others do not. The
       read side follows ``wr_gray``, so after the release it delivers a stale beat
       or skips the first resent one.
     - high
     - The write side takes the NoC reset through ``wr_rst_q``, so a write at the
       assertion edge is taken whole or not at all, and loads ``wr_bin`` from
       ``wr_gray`` while ``wr_rst_q`` is low. The crossing entries from the two resets
       list each register with its reason.
     - ``make fifo-test``, which sets each split at the assertion edge, and the
       crossing check of every level
     - fixed: ``make fifo-test`` fails on the FIFO before the repair and passes on
       the repaired one, and the crossing check passes at all four levels. The
       registered reset itself is argued, not shown: a zero-delay simulation cannot
       half-fire an entry gate
   * - RR-3
     - Every sign-off mode held ``scan_en`` by case analysis, so no path from it to
       the scan flops' enables or the clock gates' test enables was timed, and the
       timing views carry none either.
     - medium
     - Scan shift leaves ``scan_en`` free, with half the shift period outside the
       block. The integration notes give the tree's routed delays, and say that the
       chip times the pin from the netlist, the SPEF and the scan shift SDC.
     - the timing checks of every level's sign-off
     - fixed: every level's scan shift timing passes with ``scan_en`` free; the
       tree's figures are in the integration notes (Port timing)
   * - RR-4
     - At the first ``noc_clk`` edge after ``noc_rst_n`` falls, ``wr_rst_q`` is still
       high, so a beat can be written while the reset is asserted. The read side drops
       it only if the reset lasts about a core cycle and two synchronizer flops beyond
       that write. In a probe at swept phases, pulses of 2.5 ns and longer passed and
       a 2.0 ns pulse read the beat after the release, where the FIFO before the repair
       passed. Both fail at 1.5 ns.
     - low
     - None. The integration notes ask for at least four ``noc_clk`` cycles (5 ns),
       about twice the point of failure.
     - no committed test asserts a pulse of the minimum width just before a write
       edge
     - open
   * - RR-5
     - No committed test cuts the other deliveries: streamed FC1 and FC2, and a staged
       FC2 with the pointwise unit in FC1 or in FC2. The review's sweep of cuts zero
       to five cycles after the second-to-last beat of each FC packet passed in every
       layer.
     - low
     - None in the RTL. The sweep belongs in the bench.
     - the review's sweep, outside the project. From release 1.6, ``test=noc_reset``
       cuts a staged FC2 after its last beat while the FC1 phase drains (RR-7)
     - open for streamed FC1 and FC2 and for a staged FC2 in the FC2 phase
   * - RR-6
     - With ``se_abort_fc1`` forced to 0, every frame still matches, because the banks
       hold the same pair-words again. Only the issue unit's assertion fails (768
       times), so the mutant is caught only where assertions run.
     - low
     - None in the RTL.
     - the assertion in every four-state run
     - open: the sign-off's mutant check draws 30 mutants of its own and did not
       draw this one. Its Verilator bench runs the assertion, because
       ``test=noc_reset`` failed there on it at 508f1d8 (RR-7), but its help says
       that mutants are drawn from the RTL without assertions, so a mutant's runs
       may not hold it

Staged-group assertion
----------------------

Release 1.6 mends the assertion that RR-1's fix added to the issue unit, which
failed on legal input. The logic that it guards is unchanged, and so are the
synthesized netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RR-7
     - A staged layer (H 2, W 2, 1-3-44 channels, Csq 18, stride 2, ``se_base`` 529)
       whose FC1 is a single group. Once that group's last step has issued, the issue
       unit waits at the first step of a group beyond the last one and sets that
       group's staged flag, because the partly staged FC2 reaches past its limit
       (545). ``noc_rst_n`` then cuts FC2 with beats still in the FIFO, and
       ``stage_end`` falls to 537. FC1 is complete, so no flush follows, which is
       right, but the assertion fails in every cycle until the phase ends. Every
       frame still matches.
     - medium
     - The assertion holds only until the phase's last group has issued
       (``stage_done_q``), after which no group reads staged pair-words.
     - ``test=noc_reset``, its last part: six such layers, ``noc_rst_n`` 0 to 5
       ``noc_clk`` cycles after the last FC2 beat
     - fixed: at 508f1d8, before the mend, the four-state run fails at offsets 0,
       1 and 2 (30, 28 and 27 failures) and the sign-off bench fails
       ``test=noc_reset`` on the assertion. From 12e398b both pass, and so do the
       bench and gate-level checks of all four levels' sign-off. With the FC1
       flush removed (RR-6's mutant), the mended assertion still fails 768 times,
       in 8 of the 19 layers of the FC1 sweep

Dropped packet after a rejected layer
-------------------------------------

Release 1.7 mends the decoder of revision 1.2 and of the grade, which reported an
error for a legal resend after ``noc_rst_n``. The release 1.1 decoder has the same
gap but does not report headers ahead of the expected number, so it is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RR-8
     - A streamed layer (H 2, W 1, 2-248-16 channels, Csq 33) runs, and behind it
       the NoC sends a CONFIG that fails a check (number n) and a 4-beat WEIGHTS
       packet (n + 1), whose last beat it holds. The CONFIG is decided when the
       layer ends, and its rejected layer starts; the WEIGHTS packet is decided in
       the rejected state and dropped. The rejected frame ends, so the engine is
       idle, and the NoC sends the last beat and the next CONFIG header (n + 2).
       ``noc_rst_n`` reaches the core while the last beat is still in the FIFO,
       and the cut packet keeps n + 1 expected, because the expected number moved
       only when a packet ended. The NoC resends from the last CONFIG, which lies
       ahead, and revision 1.2 sets ``status_error`` for a layer that loads and
       runs correctly.
     - medium
     - A packet that the decoder drops for its state or type (taken, for no sink
       and not a fill) passes its number as soon as it is decided. Packets that
       write a sink, CONFIGs and fills keep the old rule, so a cut delivery is
       still resent and taken. The other packets that can be open when the engine
       becomes idle are a CONFIG that waits in the decision step, which a cut leaves
       expected and the resend starts from, and a dropped packet of a running layer,
       which the same rule covers. A packet that still lies wholly in the FIFO when
       the reset empties it is never decided, and the fix does not cover it. That
       needs a packet of at most about one payload beat just before the CONFIG
       header, and no test runs it.
     - ``test=noc_reset``, its last part: nine pairs of a streamed and a rejected
       layer that ends with such a WEIGHTS packet, ``noc_rst_n`` 0.05 to 2.0 ns
       after the next CONFIG header's handshake
     - fixed: at efff948, before the fix, the four-state run misses 14 status
       checks on the patched RTL (offsets 0.05 to 1.5 ns) and 12 on the grade's
       RTL at 0.8 ns (0.1 to 1.3 ns), and the sign-off bench fails
       ``test=noc_reset`` on both. From 428f538 both pass, and so do the bench
       and gate-level checks of all four levels' sign-off (r35, r36, r42, r43).
       The release 1.1 RTL passes before and after
