Anthurium-IRB interface notes
=============================

Anthurium-IRB takes an input frame on one 128-bit AXI4-Stream and returns the output
frame on another, both on ``core_clk``. Its configuration, weights and parameters
arrive as packets on a third 128-bit AXI4-Stream from the NoC on ``noc_clk``. Two
resets, the scan ports and one status output complete the port list. The arithmetic,
the packet payloads and the memory maps are given in the specification, and these
notes refer to its sections where they are needed at the ports. Where the two
documents differ, the specification holds.

Ports
-----

==================  =====  =========  ============  =====  =======================================
port                width  direction  clock         edge   meaning
==================  =====  =========  ============  =====  =======================================
``core_clk``        1      in                       north  core clock, 0.9375 ns
``noc_clk``         1      in                       north  NoC clock, 1.25 ns, asynchronous
``core_rst_n``      1      in         asynchronous  north  core reset, active low
``noc_rst_n``       1      in         asynchronous  north  NoC-side reset, active low
``act_in_tdata``    128    in         core_clk      south  16 channels of an input pixel
``act_in_tvalid``   1      in         core_clk      south
``act_in_tlast``    1      in         core_clk      south  last beat of a frame pass
``act_in_tready``   1      out        core_clk      south
``act_out_tdata``   128    out        core_clk      south  16 channels of an output pixel
``act_out_tvalid``  1      out        core_clk      south
``act_out_tlast``   1      out        core_clk      south  last beat of the output frame
``act_out_tready``  1      in         core_clk      south
``noc_tdata``       128    in         noc_clk       west   packet header or payload beat
``noc_tvalid``      1      in         noc_clk       west
``noc_tlast``       1      in         noc_clk       west   last beat of a packet
``noc_tready``      1      out        noc_clk       west
``scan_en``         1      in         core_clk      north  scan shift, test enable of clock gates
``scan_mode``       1      in         core_clk      north  test mode, bypasses reset synchronizers
``scan_in``         32     in         shift clock   north  scan chain inputs
``scan_out``        32     out        shift clock   north  scan chain outputs, 0 in the RTL
``status_error``    1      out        core_clk      north  sticky error flag
==================  =====  =========  ============  =====  =======================================

The streams have no byte enables, and every beat carries all 16 bytes.

Activation streams
------------------

In beat b of a pixel, byte i (bits 8i+7:8i) holds channel 16b+i. An input pixel
takes Pin beats and an output pixel Pout beats. Input bytes above Cin are ignored,
and output bytes above Cout are 0.

The input frame is sent strip by strip. Inside strip k it is sent row by row over
all H input rows, and each row holds input columns ic0 to ic1 of that strip from
left to right (specification, section Strips). Overlap columns are therefore sent
once for each strip that uses them. A layer that fits one line-buffer row has one
strip, and its frame is simply row-major. With the residual flag set, the whole
frame is sent a second time, row-major over the full width, while the projection
runs. Each of the two passes ends with ``act_in_tlast``.

The engine counts beats and ignores ``act_in_tlast``, except in a rejected layer,
which consumes ``act_in`` through the first beat with ``act_in_tlast`` (through the
second when the residual flag is set). The first pass therefore has Pin x H x (sum
over strips of ic1 - ic0 + 1) beats, and the residual pass has Pin x H x W beats.

The output frame has Hout x Wout pixels, row-major over the full width in every
layer, with ``act_out_tlast`` on its last beat. A rejected layer sends its frame
filled with ``zp_out`` (specification, section Configuration checks).

Either side may hold its handshake low for any number of cycles. The array never
stalls once a step has issued, so back-pressure on ``act_out`` holds the issue of
the next projection group rather than results in flight. With the residual on, the
last step of each projection group waits for that group's residual bytes. A source
that holds the residual pass back until output beats appear will therefore deadlock
the layer.

NoC stream
----------

Packets are framed by ``noc_tlast``. The first beat is the header and the rest is
the payload. The header fields, the packet types and every payload format are given
in the specification, sections NoC packets, CONFIG payload, Weight-bank packets,
DWPARAM packets and FC1 and FC2 packets. The decoder reads one packet at a time from
the ingress FIFO in arrival order, and uses exactly L payload beats of each:

=========  ====  ================================================================
type       code  used length L
=========  ====  ================================================================
CONFIG     1     2
WEIGHTS    2     header length
DWPARAM    3     header length
FC1        4     sum over groups g of Csq of 2*Cexp + ceil(n_g/2)
FC2        5     sum over groups g of Cexp of 2*Csq + ceil(m_g/2)
LATE       6     header length
=========  ====  ================================================================

Here n_g and m_g are the channels in group g (32, or fewer in the last group). Any
other code is an unknown type. Beats after the first L and before ``noc_tlast`` are
discarded (a long packet). When ``noc_tlast`` comes before L beats, the missing
beats are taken as zeros (a short packet), so the layer still completes.

A layer's packets arrive as CONFIG, then WEIGHTS and DWPARAM in any order and
number, then FC1, whose header starts the layer, then FC2 and, with the late load,
one LATE packet. What each type does in each layer state is given in the
specification, section Layer states. The FC1 payload waits in the FIFO until the
expansion has ended when the layer stages its SE weights, and until the SE phase
otherwise.

Every packet carries a sequence number, one more for every packet sent. The decoder
discards a packet whose number lies behind the one it expects
(``(expected - seq) mod 65536`` from 1 to 32767) without an error. It takes any
other number and expects seq + 1 once that packet ends, or in revision 1.2 as soon
as the packet is decided when the decoder drops it for its state or type. After
``core_rst_n`` nothing is expected, and the first header is taken. From a layer's CONFIG to the end of
that layer the NoC sends at most 32767 packets, the CONFIG included, so that a
resend always lies behind.

A header ahead of the expected number (``(expected - seq) mod 65536`` from 32768 to
65535, while a number is expected) follows one or more packets that were sent and
never arrived. Both releases take it as above. Release 1.1 reports nothing, so a
layer can run on a corrupted load with ``status_error`` low. Revision 1.2 sets
``status_error`` when the decoder decides that header, which for a CONFIG that waits
for a running or rejected layer is once that layer has finished. The step from 65535
to 0 and the first header after ``core_rst_n`` are no error in either release.
After ``noc_rst_n`` the resent packets that were completed, or in revision 1.2
dropped, lie behind, and the first one that was not carries the expected number, so
a resend is no error either. That includes a resend from the next CONFIG after a
rejected layer that finished while the decoder still dropped its last packet. A
packet lost just before a CONFIG is reported on the layer of that CONFIG too,
because that CONFIG lies ahead and does not clear the flag.

Payload beats that would write beyond pair-word 1023 (WEIGHTS, LATE) or beyond
parameter-store word 255 (DWPARAM) are dropped in both releases, and the beats
inside are written. Revision 1.2 also sets ``status_error`` with the first beat
that is dropped.

``status_error``
----------------

``status_error`` is a sticky flag from a ``core_clk`` register. Revision 1.2
changes it for two events and for the clearing by a CONFIG, and nothing else at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event
     - release 1.1
     - revision 1.2
   * - long or short packet
     - set
     - set
   * - CONFIG, FC1 or FC2 header whose length field is not L
     - set
     - set
   * - unknown type, or a type that the layer state drops with an error
     - set
     - set
   * - FC1, FC2 or LATE taken as empty because a CONFIG arrived in running
     - set
     - set
   * - configuration that fails a check (rejected layer)
     - set
     - set
   * - header ahead of the expected number
     - none
     - set
   * - WEIGHTS or LATE beat beyond pair-word 1023, DWPARAM beat beyond word 255
     - none
     - set
   * - end of a CONFIG packet without an error of its own or of its layer check
     - cleared
     - cleared, unless the CONFIG lay ahead of the expected number
   * - ``core_rst_n``
     - cleared
     - cleared
   * - packet discarded by sequence number
     - none
     - none
   * - packet dropped in the rejected state
     - none
     - none (the flag is already set)
   * - ``noc_rst_n`` alone
     - none
     - none

The specification fixes no latency from an event to the flag. The testbench
therefore checks it only where the decoder has caught up:

* at every output beat of a layer and one cycle after its last, because the packets
  that set the flag for a layer are decided before its frame starts and the next
  CONFIG waits until the frame has ended
* at probes in the loading and rejected states, where the NoC source holds back
  from a given beat until every earlier layer has finished and then waits 64 core
  cycles, so that the decoder has handled every beat before the hold

A probe inside a packet that writes past the end shows that the flag stays low
until the first beat beyond. One testbench checks either release, and the include
folder that it is compiled with selects which one it expects.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own
domain, and each also reaches the other domain through a two-flop synchronizer on
both edges. A pulse lasts at least four ``noc_clk`` cycles. When both resets are
asserted, they overlap for at least four ``noc_clk`` cycles, and the order in which
they assert and release is free. No handshake completes at a port while the reset of
the logic behind it is asserted.

==================  =========================================  =========================================
port or state       ``core_rst_n`` alone                       ``noc_rst_n`` alone
==================  =========================================  =========================================
``act_in_tready``   falls as the reset asserts, without a      unchanged
                    clock edge, and stays low until the core
                    synchronizer releases
``act_out_tvalid``  falls as the reset asserts. The frame in   unchanged, and the frame continues
                    progress ends without ``act_out_tlast``
                    and the sink discards it
``noc_tready``      keeps its value for at most three          falls as the reset asserts, without a
                    ``noc_clk`` cycles, then falls from a      clock edge, and stays low until the NoC
                    ``noc_clk`` register. After release it     synchronizer releases
                    accepts and discards the rest of a packet
                    that was open at the port, through
                    ``noc_tlast``
``status_error``    cleared                                    unchanged
ingress FIFO        emptied. After the release it delivers     emptied. The first beat read after the
                    only the beats that the port keeps after   release is the first beat accepted at
                    the release, in order                      the port after it
decoder             idle, configuration cleared, nothing       drops the packet in progress and stops
                    expected                                   bank and parameter-store writes once
                                                               the reset reaches ``core_clk``. The
                                                               layer and the expected number are kept
recovery            the NoC first completes the packet whose   the NoC resends from the CONFIG of the
                    header or beat it offers at the            running or rejected layer (the oldest
                    assertion, then resends from the layer's   whose output frame has not ended), or
                    CONFIG with sequence numbers that          from the last CONFIG when the engine is
                    continue from the last packet it sent,     idle or loading, with the original
                    with the late load also the WEIGHTS        sequence numbers
                    packets that restore the expansion
                    region that the LATE packet overwrote.
                    The source resends the input frame from
                    its start. When that packet is a CONFIG
                    that the port had not taken and that
                    fails the checks, the source first sends
                    one frame for its rejected layer, and the
                    sink discards the first output frame
                    after the release (specification,
                    section Resets)
==================  =========================================  =========================================

After ``core_rst_n`` alone, every beat accepted at the NoC port from the assertion
through the end of the packet that is open at release is lost. The open packet is
tracked by a flag at the port, which only ``noc_tlast`` and ``noc_rst_n`` clear.

After ``noc_rst_n`` alone, the FIFO loses whatever it held, for example the next
layer's CONFIG, or the end of an FC1 packet that the NoC has finished sending while
it sends FC2. The resent packets that were completed are discarded by sequence
number. The cut packet is taken again, and the phase that was consuming it (FC1, FC2
or the late load) restarts from its first step. A cut FC packet of a staged layer is
staged again from its first pair-word. A staged packet counts as cut until the core
cycle after its last bank write, so an FC1 that is written in full can still be
cut, and an FC1 phase that reads it then restarts. Gates are written only in FC2,
so FC1 can restart from the pooling sums. The activation ports carry on, and a
layer that needs the resent packets waits for them.

With both resets asserted, each port behaves as under its own reset. The packet-open
flag is cleared, so the first NoC beat after release is a header, and the NoC and
the activation source start again from a CONFIG and from the start of the input
frame.

The testbench checks these cases:

* each reset alone in mid-traffic, asserted 0.2 ns after a clock edge, with every
  stream active, and no handshake while a covering reset is asserted
* a header offered in the first ``noc_clk`` cycle in which ``noc_tready`` is high
  after ``noc_rst_n``, and an input beat offered in the first ``core_clk`` cycle in
  which ``act_in_tready`` is high after ``core_rst_n``
* ``core_rst_n`` with a NoC packet open at the port, followed by the rest of that
  packet and then a header
* ``core_rst_n`` after which the NoC numbers its packets 32768, and at the next
  reset 49152, further on
* ``noc_rst_n`` before and after the first beat of a write past the end of the
  banks, at four delays after the last beat of a CONFIG, and in a rejected layer
  after its FC2 and after the next layer's CONFIG
* ``noc_rst_n`` for five ``noc_clk`` cycles in each of 19 staged layers, from 0.75 to
  2.55 ns after the FC2 header in steps of 0.1 ns, so that it reaches the core on
  either side of the FC1 delivery, with each layer complete within 12,000 core
  cycles of its reset
* ``noc_rst_n`` for five ``noc_clk`` cycles in each of six staged layers with a
  single FC1 group, from 0 to 5 ``noc_clk`` cycles after the last beat of the FC2
  packet, so that the early offsets cut FC2 while the FC1 phase drains (the last
  part of ``test=noc_reset``)

A unit testbench of the ingress FIFO with the four reset synchronizers (``make
fifo-test``) streams numbered beats and checks that no beat is stale, torn or out
of order. It asserts each reset alone in mid-stream 0.1 ns before a clock edge,
with the pointers of the side that the reset stops set at that edge to each split
of a half-taken increment, asserts both resets at random phases, and offers a beat
in the first ``noc_clk`` cycle after each reset ends.

Where requests meet
-------------------

=============================  ================================================  ===============================================
resource                       case                                              outcome
=============================  ================================================  ===============================================
decoder                        a CONFIG for the next layer after the last        waits in the FIFO until the layer has
                               packet of a running or rejected layer             finished, and the packets behind it wait too
decoder                        a second CONFIG in the loading state              replaces the configuration. Bank and
                                                                                 parameter-store contents stay as written
decoder                        a CONFIG in running before FC1, FC2 or LATE       the missing packets count as empty, with an
                                                                                 error, and the layer completes
decoder                        a resent packet after ``noc_rst_n``               discarded by sequence number if it was
                                                                                 completed (in revision 1.2 also if it was
                                                                                 dropped), otherwise taken
ingress FIFO                   full                                              ``noc_tready`` low, no beat lost
NoC port                       the rest of a cut packet after ``core_rst_n``     accepted and discarded through ``noc_tlast``
line buffer                    a depthwise read and an expansion write to one    the read goes ahead, and the write waits in a
                               macro in one cycle                                one-word register for a cycle in which that
                                                                                 macro is not read
pooling store                  an update of a word while the previous update     the sum in flight is forwarded
                               of that word is still in its read-modify-write
pooling store                  a read and a write of one word in one cycle       never issued. The 1,250 MHz grade clocks the
                                                                                 two ports through gates of their own, and its
                                                                                 wrapper asserts that the case never arises
frame buffer                   a strip edge inside a 16-byte word                the merge register joins the partial word,
                                                                                 which is written by read-modify-write, keeping
                                                                                 the neighbouring strip's bytes
weight banks                   the array's read and a parameter read in one      always on different pairs, since parameters
                               cycle                                             are read on a pair that the array is not
                                                                                 reading
weight banks                   decoder writes                                    WEIGHTS in loading, staged FC1 and FC2 after
                                                                                 expansion ends, LATE after FC2
weight banks                   a decoder write and an array or parameter read    the read goes ahead, and the write waits
                               on one pair in one cycle                          until the pair is free
parameter store                DWPARAM writes                                    only in loading, before the depthwise unit
                                                                                 runs
frame buffer, pooling store    depthwise and pointwise accesses                  each phase gives the memory to one unit
=============================  ================================================  ===============================================

The cases from the line buffer on change no result, so the testbench sees them only
through the comparison with the reference model and through its assertions on the
line-buffer ports and the frame-buffer address range.

The order is free in these cases:

* the time at which ``act_in`` beats are offered, relative to the NoC packets
* WEIGHTS and DWPARAM packets among themselves in the loading state
* the assertion and release order of the two resets
* the spacing of beats on every stream

Scan
----

The RTL ties ``scan_out`` low. Scan flops replace the flops after synthesis, and 32
chains, whose lengths differ by at most 8 flops, are stitched after global
placement, so only a netlist simulation sees them. Every flop but the reset
synchronizers is a scan flop. A chain that passes from ``noc_clk`` to ``core_clk``
flops has a lockup latch at that point. SRAM outputs are X in capture.

=============  =========  =======  ================================================
mode           scan_mode  scan_en  clocks
=============  =========  =======  ================================================
functional     0          0        ``core_clk`` and ``noc_clk`` at their periods
scan shift     1          1        both from the 100 MHz shift clock
scan capture   1          0        ``core_clk`` and ``noc_clk`` at their periods
=============  =========  =======  ================================================

``scan_en`` is also the test enable of every clock gate. In ``scan_mode`` all four
reset synchronizers are bypassed, so ``core_rst_n`` and ``noc_rst_n`` drive the
synchronous resets of the registers directly. The tester holds both resets high
through shift and capture, so the scan modes' constraints hold them at 1 and
their paths are timed in the functional mode only, behind the synchronizers.
