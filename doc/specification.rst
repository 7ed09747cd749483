Anthurium-IRB specification
===========================

Anthurium-IRB runs one squeeze-excitation inverted-residual layer per pass: a 1x1
expansion with hard-swish, a 3x3 depthwise convolution, global average pooling, two
fully connected squeeze-excitation layers (ReLU, then hard-sigmoid), a per-channel
gate, and a 1x1 projection with an optional residual add. Activations and weights
are INT8 and every convolution ends in per-channel requantization. The block runs on
two clocks, ``core_clk`` at 0.9375 ns and ``noc_clk`` at 1.25 ns, and holds 21
256x128 single-port SRAMs and one 128x64 register file.

This document is the reference for the RTL, the reference model and the testbench.
Port-level behaviour is repeated in the interface notes. Where the two differ, this
document holds.

Layer parameters
----------------

A layer is described by the configuration packet. We use these names throughout.

========================  ===================================================
name                      meaning
========================  ===================================================
H, W                      input height and width, 1 to 255
Cin, Cout                 input and output channels, 1 to 64
Cexp                      expansion channels, 1 to 256
Csq                       squeeze width, 1 to 64
s                         stride, 1 or 2
Hout, Wout                ceil(H / s), ceil(W / s)
Ws                        output columns per strip (``strip_cols``)
Pin, Pout                 beats per pixel, ceil(Cin / 16) and ceil(Cout / 16)
Wd                        16-channel words per pixel, ceil(Cexp / 16)
Gexp, Gout, Gsq           ceil(Cexp / 32), ceil(Cout / 32), ceil(Csq / 32)
K                         number of strips, ceil(Wout / Ws)
========================  ===================================================

The 3x3 window has one pixel of padding on every side. Output pixel (r, c) reads
input rows s*r-1 to s*r+1 and columns s*c-1 to s*c+1. A position outside the input
frame reads the value ``zp_exp`` in every channel.

Arithmetic
----------

All activations, weights and zero points are signed 8-bit values. ``sat8`` clamps to
-128..127, ``sat32`` to the signed 32-bit range, and ``>>>`` is an arithmetic right
shift. ``rnd(k)`` is 0 for k = 0 and 2^(k-1) otherwise.

Requantization of an accumulator ``acc`` with a bias (signed 32-bit), a multiplier
(unsigned 16-bit) and a shift (0 to 63)::

    t = sat32(acc + bias)
    r = (t * mult + rnd(shift)) >>> shift        (exact, at least 49 bits)
    q = sat8(r)

Activation functions act on q:

============  ====================================================
function      result
============  ====================================================
none          q
ReLU          max(q, 0)
hard-swish    (q * clamp(q + 64, 0, 128)) >>> 7
hard-sigmoid  clamp(q + 64, 0, 128), an unsigned gate in 1/128 units
============  ====================================================

The scale that these functions assume (3.0 at q = 64) is chosen by the compiler
through the requantization multiplier. Input zero points are folded into the bias by
the compiler, so the multipliers see raw activation bytes.

Each stage of a layer is computed as follows, with ``x`` the input bytes, ``w`` the
weights and ``p`` the per-channel parameters.

1. Expansion, for each pixel and expansion channel j:
   ``acc = sum over c of x[c] * we[j][c]``, then
   ``e[j] = sat8(hswish(requant(acc, p_exp[j])) + zp_exp)``.
2. Depthwise, for each output pixel and channel j:
   ``acc = sum over the 9 taps of e_window[t][j] * tap[t][j]`` with padding
   ``zp_exp``, then ``d[j] = sat8(act_dw(requant(acc, bias_dw[j], mult_dw[j], dw_shift)) + zp_dw)``
   where ``act_dw`` is none, ReLU or hard-swish by ``dw_act``.
3. Pooling sums: ``sum[j]`` is the signed 32-bit sum of d[j] over every output pixel.
4. Averages: ``a[j] = sat8((sum[j] * pool_mult + rnd(pool_shift)) >>> pool_shift)``.
5. FC1, for i below Csq: ``acc = sum over j of a[j] * w1[i][j]``,
   ``z[i] = relu(requant(acc, p1[i]))`` (0 to 127, no zero point).
6. FC2, for j below Cexp: ``acc = sum over i of z[i] * w2[j][i]``,
   ``g[j] = hsigmoid(requant(acc, p2[j]))`` (0 to 128).
7. Gate: ``v[j] = sat8((((d[j] - zp_dw) * g[j] + 64) >>> 7) + zp_dw)``.
8. Projection, for k below Cout: ``acc = sum over j of v[j] * wp[k][j]``,
   ``y[k] = sat8(requant(acc, p_prj[k]) + zp_out + res)``, where ``res`` is
   ``x_res[k] - zp_in`` with the residual on and 0 otherwise, and ``x_res`` is the
   input pixel at the same position. The sum is formed on at least 10 bits before
   the saturation.

Products are exact 16-bit values and every accumulator is a 32-bit two's complement
sum (it cannot overflow within the layer limits).

Streams
-------

Activation input
~~~~~~~~~~~~~~~~

A pixel takes Pin beats of ``act_in_tdata``. Byte i of beat b (bits 8i+7:8i) is
channel 16b+i. Bytes above Cin are ignored. The input frame is sent strip by strip,
and row by row inside a strip, each row holding the strip's input columns from left
to right. With the residual on, the whole frame is sent a second time, row-major
over the whole width, while the projection runs. Each pass ends with
``act_in_tlast`` on its last beat. The engine counts beats and does not check
``act_in_tlast``, except in a rejected layer (see below).

Activation output
~~~~~~~~~~~~~~~~~

An output pixel takes Pout beats of ``act_out_tdata`` in the same byte order. Bytes
above Cout are 0. Pixels come row-major over the whole frame, and ``act_out_tlast``
marks the last beat of the frame.

Strips
~~~~~~

When one line-buffer row cannot hold an input row, the layer runs in vertical
strips. Strip k (0 to K-1) covers output columns ``oc0 = k*Ws`` to
``oc1 = min(Wout, (k+1)*Ws) - 1`` and input columns
``ic0 = max(0, s*oc0 - 1)`` to ``ic1 = min(W - 1, s*oc1 + 1)``. Input column
``ic`` of strip k has the strip-local index ``ic - ic0``. Neighbouring strips share
their overlap columns, which are sent and expanded once for each strip. A layer
that fits sets Ws = Wout and runs as one strip.

NoC packets
-----------

Packets arrive on the NoC stream, framed by ``noc_tlast``. The first beat is the
header and the rest is the payload.

==========  ========  =====================================================
bits        field     meaning
==========  ========  =====================================================
3:0         type      1 CONFIG, 2 WEIGHTS, 3 DWPARAM, 4 FC1, 5 FC2, 6 LATE
7:4         0         reserved, ignored
23:8        seq       packet sequence number, one more for every packet sent
39:24       length    payload beats
55:40       address   first word written (WEIGHTS, LATE, DWPARAM)
127:56      0         reserved, ignored
==========  ========  =====================================================

Every other type is unknown.

CONFIG payload
~~~~~~~~~~~~~~

Two beats, little-endian, byte n at bits 8n+7:8n.

====  =====  ===============================================================
beat  bytes  field
====  =====  ===============================================================
1     0      H
1     1      W
1     2      Cin
1     3      Cout
1     4-5    Cexp (bits 8:0)
1     6      Csq
1     7      flags: bit 0 stride 2, bit 1 residual, bit 2 late projection
             load, bit 3 staged SE weights, bits 5:4 ``dw_act`` (0 none,
             1 ReLU, 2 hard-swish)
1     8      Ws (``strip_cols``)
1     9      ``dw_shift`` (bits 5:0)
1     10-11  ``pool_mult`` (unsigned)
1     12     ``pool_shift`` (bits 5:0)
2     0-3    ``zp_in``, ``zp_exp``, ``zp_dw``, ``zp_out``
2     4-5    ``exp_w_base`` (bits 9:0)
2     6-7    ``prj_w_base`` (bits 9:0)
2     8-9    ``exp_p_base`` (bits 9:0)
2     10-11  ``prj_p_base`` (bits 9:0)
2     12-13  ``se_base`` (bits 9:0)
====  =====  ===============================================================

Other bytes are reserved and ignored, and so are the bits outside the named
fields: Cexp bits 15:9, flags bits 7:6, ``dw_shift`` and ``pool_shift`` bits 7:6,
and bits 15:10 of each base.

Weight-bank packets (WEIGHTS, LATE)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Payload beat n is written to pair-word ``address + n/2`` (integer division), the
even bank for even n and the odd bank for odd n. A pair-word is 32 bytes: bytes 0 to
15 in the even bank, 16 to 31 in the odd bank. Writes beyond pair-word 1023 are
dropped (from revision 1.2 with an error, see Revision 1.2 under Packet handling).

DWPARAM packets
~~~~~~~~~~~~~~~

Payload beat n is written to parameter-store word ``address + n``. Writes beyond
word 255 are dropped (from revision 1.2 with an error, see Revision 1.2 under
Packet handling).

FC1 and FC2 packets
~~~~~~~~~~~~~~~~~~~

An FC packet carries, for each group g of 32 output channels in turn: for each input
channel in order, two beats of weights (the even half, columns 0 to 15, then the odd
half, columns 16 to 31), and then ceil(n_g / 2) beats of parameters for the n_g
channels of the group, two channels a beat (bytes 0 to 7 and 8 to 15, in the
parameter format below). Columns beyond n_g carry zero weights.

* FC1: groups over Csq, inputs Cexp. Length ``sum over g of 2*Cexp + ceil(n_g/2)``.
* FC2: groups over Cexp, inputs Csq. Length ``sum over g of 2*Csq + ceil(m_g/2)``.

Without the staging flag the payload goes straight to the array in the SE phase.
With it, the decoder writes the payload into the weight banks once the array has
finished the expansion, and the SE phase reads it from there (see Staged SE
weights). The packet format is the same in both cases.

Memory maps
-----------

Weight banks
~~~~~~~~~~~~

The eight banks form four pairs. Pair-word a (0 to 1023) sits in pair a mod 4
(banks 2(a mod 4) and 2(a mod 4)+1) at row a/4, so consecutive pair-words rotate
through the pairs.

=====================  ==================================================
content                pair-word and byte
=====================  ==================================================
expansion weights      ``exp_w_base + g*Cin + c``, byte j: we[32g+j][c]
projection weights     ``prj_w_base + g*Cexp + c``, byte j: wp[32g+j][c]
expansion parameters   ``exp_p_base + j/4``, bytes 8(j mod 4) to +7
projection parameters  ``prj_p_base + k/4``, bytes 8(k mod 4) to +7
=====================  ==================================================

Weights for channels beyond Cexp or Cout are zero. A parameter entry is 8 bytes:
bias (4 bytes, little-endian, signed), multiplier (2 bytes, unsigned), shift (1
byte, bits 5:0), one reserved byte. The reserved byte and shift bits 7:6 are
ignored.

Staged SE weights
~~~~~~~~~~~~~~~~~

With the staging flag, the FC1 payload and then the FC2 payload are written from
pair-word ``se_base`` on, in payload order, two beats a pair-word (the first to the
even bank, the second to the odd bank). Each group of 32 outputs starts on a new
pair-word. When a group has an odd number of parameter beats, the odd half of its
last pair-word is skipped and keeps its old contents.

A group then takes I + ceil(n/4) pair-words for I inputs and n outputs: its weights
for input i at pair-word ``b + i``, byte j for output 32g+j, followed by its
parameters at ``b + I + k/4``, bytes 8(k mod 4) to +7 for output 32g+k, where b is
the group's first pair-word. FC1 takes ``Gsq*Cexp + ceil(Csq/4)`` pair-words from
``se_base``, and FC2 follows at once with ``Gexp*Csq + ceil(Cexp/4)``. The
benchmark stages 330 + 240 = 570 pair-words, which fit beside its 368 pair-words of
expansion and projection data.

Parameter store
~~~~~~~~~~~~~~~

Each 16-channel group q (0 to Wd-1) takes 15 words from 15q. Word ``15q + t`` holds
tap t (t = 3*dy + dx, dy and dx from 0 to 2, dy = 0 being the row above and dx = 0
the left column) for channels 16q to 16q+15, byte i for channel 16q+i. Words 15q+9
to 15q+14 hold 96 bytes of depthwise parameters, 6 bytes a channel from byte 6i:
bias (4 bytes, signed) and multiplier (2 bytes, unsigned). Byte n of these 96 is
byte n mod 16 of word 15q+9+n/16, so a channel's parameters can span two words.

Line buffer
~~~~~~~~~~~

Input row R of the current strip is held in line-buffer macro R mod 4. The word for
strip-local column j and 16-channel group q is at ``j*Wd + q``. Bytes beyond Cexp
in the last word are written as 0.

Frame buffer
~~~~~~~~~~~~

The depthwise output is stored packed in projection read order: byte d[j] of output
pixel (r, c) is at byte ``B = (r*Wout + c)*Cexp + j``, word B/16, byte B mod 16.
Word w sits in macro w/256 at row w mod 256.

Pooling store
~~~~~~~~~~~~~

Word i holds channel 2i in bits 31:0 and channel 2i+1 in bits 63:32, first as
pooling sums and, after FC2, as gates in bits 7:0 and 39:32 (other bits 0).

Packet handling
---------------

The decoder reads one packet at a time from the ingress FIFO.

Sequence numbers
~~~~~~~~~~~~~~~~

The decoder keeps the sequence number that it expects next. A header whose number
lies behind it (``(expected - seq) mod 65536`` from 1 to 32767) belongs to a packet
that was already completed, and the whole packet is discarded without an error.
Any other number is taken, and the expected number becomes seq + 1 once that packet
ends, or in revision 1.2 as soon as the packet is decided when the decoder drops it
for its state or type. After ``core_rst_n`` nothing is expected and the first header
is taken. From a layer's CONFIG to the end of that layer the NoC sends at most 32767
packets, the CONFIG included, so that a resend always lies behind. Revision 1.2
reports a header that lies ahead (see Revision 1.2 below).

Used length
~~~~~~~~~~~

The decoder uses exactly L payload beats of each packet: 2 for CONFIG, the FC1 and
FC2 lengths above, and the header's length for WEIGHTS, DWPARAM and LATE. Beats after
the first L and before ``noc_tlast`` are discarded (a long packet). When
``noc_tlast`` comes before L beats, the missing beats are supplied as zeros (a short
packet). Either sets ``status_error``, as does a CONFIG, FC1 or FC2 header whose
length field differs from L.

Layer states
~~~~~~~~~~~~

============  =================================================================
state         packets
============  =================================================================
idle          CONFIG is applied and the state becomes loading. Other types are
              dropped with an error.
loading       WEIGHTS and DWPARAM are written. A CONFIG replaces the
              configuration. An FC1 header starts the layer (running). FC2 and
              LATE are dropped with an error.
running       The layer consumes FC1, then FC2, then (with the late load) one
              LATE packet, each when its phase is reached. A CONFIG waits until
              the layer has finished. WEIGHTS, DWPARAM and any SE packet out of
              order are dropped with an error.
rejected      Every packet but CONFIG is dropped without a further error. A
              CONFIG waits until the rejected layer has finished.
============  =================================================================

With the staging flag, the decoder takes the FC1 and FC2 payloads into the banks as
soon as the array has finished the expansion, while the depthwise unit is still
working. The NoC stream therefore does not wait for the SE phase. The decoder keeps
a count of the pair-words staged so far, and the SE phase never reads a pair-word
beyond it.

When a CONFIG arrives in running before the FC1, FC2 or LATE packet that the
layer still needs, the missing packets count as empty (all zero) with an error, and
the layer completes. A missing FC packet of a staged layer is staged as zeros. A
missing LATE packet writes nothing, and the projection reads the banks as they are.
Unknown types are dropped with an error in every state. Short and long FC packets
are handled alike whether they are staged or not.

Configuration checks
~~~~~~~~~~~~~~~~~~~~

A configuration is rejected when any of these fails:

1. 1 <= Cin <= 64, 1 <= Cout <= 64, 1 <= Cexp <= 256, 1 <= Csq <= 64, H >= 1, W >= 1.
2. Hout * Wout * Cexp <= 32768 (the frame buffer, packed).
3. With the residual on: stride 1 and Cin = Cout.
4. 1 <= Ws <= Wout, and min(W, s*(Ws-1) + 3) * Wd <= 256 (one line-buffer row).
5. ``dw_act`` is not 3.
6. Every bank region ends within the banks: ``exp_w_base + Cin*Gexp``,
   ``prj_w_base + Cexp*Gout``, ``exp_p_base + ceil(Cexp/4)``,
   ``prj_p_base + ceil(Cout/4)`` and, with the staging flag,
   ``se_base + Gsq*Cexp + ceil(Csq/4) + Gexp*Csq + ceil(Cexp/4)`` are each at most
   1024.
7. Without the late load, ``Cin*Gexp + Cexp*Gout + ceil(Cexp/4) + ceil(Cout/4)``
   is at most 1024.

The compiler places the regions, and the staged region must overlap no other region
of the layer, including the late load. Overlapping regions are not detected.

A rejected layer sets ``status_error`` and starts at once. It consumes ``act_in``
through the first beat with ``act_in_tlast`` (through the second with the residual
flag set), and sends an output frame of Hout' x Wout' pixels, each of Pout' beats,
in which the bytes of channels below Cout' are ``zp_out`` and the rest 0. Here
H' = max(H, 1), W' = max(W, 1), Cout' = min(max(Cout, 1), 64), Hout' and Wout'
follow from the stride, and Pout' = ceil(Cout'/16).

``status_error``
~~~~~~~~~~~~~~~~

``status_error`` is sticky. It is set by each error of this section and cleared when a CONFIG
packet ends, unless that packet or its layer check has an error itself. It is 0
after ``core_rst_n``.

Revision 1.2: lost packets and writes past the end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 drops two kinds of data without an error, so a layer can run on a
corrupted load while ``status_error`` stays low. Revision 1.2 reports both. It
changes no port, clock, memory or cycle count, and no packet is handled otherwise
than in release 1.1: only ``status_error`` differs.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - event
     - release 1.1
     - revision 1.2
   * - header ahead of the expected number
     - taken, no error
     - taken as in release 1.1, and sets ``status_error``
   * - header behind it
     - discarded, no error
     - unchanged
   * - first header after ``core_rst_n``
     - taken, no error
     - unchanged (nothing is expected)
   * - WEIGHTS or LATE beat beyond pair-word 1023
     - dropped, no error
     - dropped, and sets ``status_error``
   * - DWPARAM beat beyond parameter-store word 255
     - dropped, no error
     - dropped, and sets ``status_error``
   * - a packet that the decoder drops for its state or type
     - its number passes when the packet ends
     - its number passes when the packet is decided

A header lies ahead of the expected number when a number is expected and
``(expected - seq) mod 65536`` is from 32768 to 65535: one packet or more was sent
and never arrived. A header with the expected number, and so the step from 65535 to
0, is no error. After ``noc_rst_n`` the NoC resends from the CONFIG of the layer
that is running or rejected, or from the last CONFIG when the engine is idle or
loading. The packets that the decoder completed, and one that it was dropping when
the reset reached it, lie behind and are discarded, and the resend reaches the
expected number without a gap, so a resend is no error. This holds as well when a
rejected layer finishes while the decoder still drops its last packet: the engine
is then idle, and the resend from the next CONFIG leaves out a packet whose number
has already passed.

The error is set when the decoder decides the packet, as for a length error. A
header that waits in the decision step (a CONFIG while a layer runs or a rejected
layer finishes) sets it once it is decided. A packet that is dropped for its state
sets it as well; in the rejected state ``status_error`` is already set. A packet
lost just before a CONFIG is therefore also reported on the layer of that CONFIG.

A bank or parameter-store write past the end sets the error with the beat that is
dropped. A packet that starts inside the banks or the store and ends beyond them
writes the beats inside, as in release 1.1, and sets the error with its first beat
beyond.

The clearing rule stays: a CONFIG packet that lies ahead of the expected number
does not clear ``status_error`` when it ends, whatever its layer check gives. A
CONFIG writes no bank or parameter word, so the second error does not arise for it.

Layer schedule
--------------

The frame sequencer runs these phases in order.

1. Expansion and depthwise. The layer starts at its FC1 header. The pointwise array
   expands every input pixel, strip by strip, into the line buffer, while the
   depthwise unit follows at least one pixel behind and writes the frame buffer and
   the pooling sums. With the staging flag, the decoder stages the FC1 and FC2
   payloads once the expansion has ended, while the depthwise unit finishes.
2. FC1 and FC2, with weights and parameters from the NoC stream, or from the banks
   when they are staged.
3. With the late load, the LATE packet is written over the expansion region.
4. Projection, reading the frame buffer, with the residual pass on ``act_in``.

The layer has finished when the last output beat has been accepted. Packets for the
next layer wait in the FIFO until then.

Pointwise issue
~~~~~~~~~~~~~~~

The array takes one step a cycle: one activation byte for every column and one
pair-word of 32 weights. A group of 32 output channels accumulates over the
group's inputs and then drains its sums in channel order, one a cycle, through the
requantizer, while the next group accumulates. A group takes max(inputs, drain slots
of the previous group) cycles. The drain takes one slot for each channel of the
group, except that a pixel's last expansion group takes 16 slots when it has up to
16 channels and 32 otherwise, so a layer with Cexp up to 16 expands at max(Cin, 16)
cycles a pixel. This group time is a lower bound. The sequencer issues a step only
when its operands are ready, and the array never stalls after issue:

* expansion: the pixel is complete in the pixel buffer, and line-buffer row R mod 4
  is free (below);
* projection: the frame-buffer bytes are read and gated; the last step of each
  group waits until the output packer has room for all of the group's beats and,
  with the residual on, until the group's residual bytes are in the pixel buffer;
* SE, streamed: two weight beats are in the decoder.
* SE, staged: every pair-word of the group is staged. The check is made while the
  group waits at its first step, and once it has passed, the group runs to its
  last step unless the phase restarts. The weights are read one pair-word a step,
  and the group's parameter words are read on the parameter port after its last
  step, while the next group runs. The array skips a cycle when such a parameter
  read wants the pair of its next step.

A staged SE phase can overlap the staging of its own packets and the late load. A
bank write of the decoder that meets an array or parameter read on the same pair
therefore waits until the pair is free, which takes a few cycles at most.

In the projection the output packer can set the pace. It holds two beats, a group
needs one for up to 16 channels and two otherwise, and a beat is freed when it
leaves on ``act_out``. With the sink always ready, a group of two beats and n
channels takes at least n + 21 cycles, and with Cout up to 16 a pixel's single group
of one beat takes about (n + 21) / 2 on average. In the 1,250 MHz grade, whose
pipeline from the last step to the packer is three cycles longer, the floor is
n + 24. The projection runs at the floor wherever the group time is below it: with
Cout 32, for Cexp up to 52 (up to 55 in the grade). At Cexp 160 and Cout 32, as in
the benchmark, it runs at the group time. ``make pace`` measured these paces at
commit bebaeba in four-state simulation, in core cycles a pixel, with the sink
always ready:

==========  ===  ====  ====  ==========  ========  =====
phase       Cin  Cexp  Cout  group time  released  grade
==========  ===  ====  ====  ==========  ========  =====
expansion   6    8     16    16          16.00     16.00
expansion   24   16    16    24          24.00     24.00
expansion   8    17    16    32          32.00     32.00
projection  16   8     8     8           14.39     15.86
projection  16   16    16    16          18.46     19.93
projection  16   26    19    26          40.00     43.00
projection  16   31    32    32          53.00     56.00
projection  16   40    32    40          53.00     56.00
projection  16   53    32    53          53.00     56.00
projection  16   56    32    56          56.00     56.00
projection  16   40    64    80          106.00    112.00
projection  16   160   32    160         160.00    160.00
==========  ===  ====  ====  ==========  ========  =====

Line-buffer hand-over
~~~~~~~~~~~~~~~~~~~~~

Expansion of input row R of strip k starts only when the depthwise unit works on
strip k and no longer needs row R-4, that is when R <= max(0, s*r - 1) + 3 for its
current output row r. Expansion of strip k+1 starts only after the depthwise unit
has finished strip k. The depthwise unit starts output pixel (r, c) only when the
input pixel at row min(H-1, s*r+1) and column min(ic1, s*c+1) has been written to
the line buffer.

Depthwise timing
~~~~~~~~~~~~~~~~

For each output pixel and each 16-channel group, the depthwise unit reads nine tap
words and six parameter words from the parameter store, one a cycle, so one word
takes 15 cycles. The nine tap reads come with nine line-buffer reads (none for a
padding position). A line-buffer write waits in a one-word register for a cycle in
which its macro is not read. Each output word adds 16 channels into the pooling
sums, two channels a read-modify-write, with forwarding of a sum still in the
pipeline.

Cycle count
~~~~~~~~~~~

The benchmark is a 14x14 layer of 32 to 160 to 32 channels, squeeze width 40,
stride 1, residual on, weights preloaded and the NoC at full rate. Its cycle count
runs from the first ``act_in`` transfer to the output beat with ``act_out_tlast``,
and must not exceed 68,000 core cycles. Both of these cycles are counted. The
reference model counts it from this schedule, and the testbench measures it.

The benchmark stages its SE weights. Its 1,140 FC beats arrive at the NoC rate in
about 1,520 cycles, within the depthwise tail of 2,460, so the SE phase runs at one
step a cycle. The model counts these phases:

=======================  ========  ======
phase                    streamed  staged
=======================  ========  ======
expansion                31,363    31,363
depthwise tail           2,460     2,460
squeeze-excitation       1,704     630
projection               31,366    31,366
output drain             45        45
total                    66,938    65,864
margin to 68,000         1.6%      3.1%
=======================  ========  ======

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its
own domain. Registers behind the synchronizers use synchronous resets. Each reset is
also brought into the other domain through a two-flop synchronizer on both edges.
A reset pulse lasts at least four cycles of ``noc_clk``. When both are asserted they
overlap for at least four cycles of ``noc_clk``. In ``scan_mode`` the synchronizers
are bypassed. The weight banks and the parameter store keep their contents through
either reset.

``core_rst_n`` alone
  The engine returns to idle: layer state, configuration, expected sequence number
  and ``status_error`` are cleared, and the FIFO is emptied. ``act_in_tready`` and
  ``act_out_tvalid`` fall as the reset asserts. An output frame in progress ends
  without ``act_out_tlast`` and must be discarded. ``noc_tready`` falls within
  three ``noc_clk`` cycles, from a ``noc_clk`` register. If a NoC packet was open at
  the port, its remaining beats through ``noc_tlast`` are accepted and discarded
  after the reset.

  Recovery: the NoC first completes the packet whose header or beat it offers at
  the assertion, and then resends from the layer's CONFIG with sequence numbers that
  continue from the last packet it sent. For a layer with the late load, the NoC
  also resends, after the CONFIG, WEIGHTS packets that restore the expansion weights
  and parameters that its LATE packet overwrote. The tile buffer resends the input
  frame from its start.

  A header that the NoC offers and the port has not taken at the assertion stays
  offered, as AXI4-Stream requires. Its packet was not open at the port, so the
  block takes it after the release as the first header and expects its number plus
  one, and a resend with the original numbers would lie behind and be discarded.
  The engine is idle when it takes that packet: a CONFIG is applied and then
  replaced by the resent one. Any other type is dropped with an error, which the
  resent CONFIG clears.

  When that held header is a CONFIG that fails the configuration checks, its
  rejected layer starts at once, takes the first input frame after the
  release and sends its ``zp_out`` frame first. The tile buffer therefore sends one
  frame for that layer (any beats through ``act_in_tlast``, and a second pass when
  that CONFIG sets the residual flag) before it resends the running layer's frame
  from its start, and the first output frame after the release is discarded. The
  resent CONFIG waits until the rejected layer has finished and clears
  ``status_error``, and its layer runs on its own resent input frame.

``noc_rst_n`` alone
  The NoC side returns to a packet boundary: ``noc_tready`` falls as the reset
  asserts, the FIFO is emptied, and the decoder drops the packet in progress
  (stopping bank and parameter-store writes) when the reset reaches the core
  domain, keeping the layer and its expected sequence number. The NoC then resends
  every packet from the CONFIG packet of the layer that is running or rejected,
  that is the oldest layer whose output frame has not ended (or from the last
  CONFIG when the engine is idle or loading). Completed packets, and in revision
  1.2 a packet that the decoder was dropping, are discarded by sequence number. A phase
  that was consuming the cut packet (FC1, FC2 or the late load) restarts from that
  packet's first step. Gates are written only in FC2, so FC1 can always restart
  from the pooling sums. A packet is cut when the reset reaches the core domain
  before the decoder has delivered it, and the decoder delivers a staged packet
  in the cycle after its last bank write. An FC1 whose pair-words are all written
  can therefore still be cut. A staged packet that is cut returns the staged count
  to the packet's first pair-word and is staged again when it is resent. The
  decoder tells the pointwise unit which packet it cut (FC1 or FC2). An SE phase
  that reads that packet's pair-words restarts from its first step, and an FC1
  phase goes on when the cut packet is FC2.

The ingress FIFO has no common reset. Its pointers return to 0 only while both
resets are asserted, and under either reset alone the read pointer follows the
synchronized Gray write pointer, which empties the FIFO. The write side accepts
nothing until that flush has been seen on ``noc_clk``. It takes the NoC reset
through a register of its own, one ``noc_clk`` edge after the synchronizer output,
so that the write pointers and entry gates take a write at the assertion edge whole
or not at all. While that register is low, the binary write pointer is rebuilt from
the Gray one, which the read side follows, so the first write after the release
lands where the read side looks. The read side needs neither, because it reloads
both of its pointers at every edge of its reset.

Units
-----

The top level, ``anthurium_irb``, holds these instances.

================  ==========================  =========  ==========================================
instance          module                      clock      function
================  ==========================  =========  ==========================================
u_core_rst        anthurium_reset_sync        core_clk   releases ``core_rst_n``
u_noc_rst         anthurium_reset_sync        noc_clk    releases ``noc_rst_n``
u_noc_rst_core    anthurium_reset_cross       core_clk   brings ``noc_rst_n`` into the core domain
u_core_rst_noc    anthurium_reset_cross       noc_clk    brings ``core_rst_n`` into the NoC domain
u_ingress         anthurium_noc_ingress       noc_clk    NoC port, ``noc_tready`` and the
                                                         packet-open flag
u_fifo            anthurium_async_fifo        both       ingress FIFO from ``noc_clk`` to
                                                         ``core_clk``, beat and ``noc_tlast``
u_decoder         anthurium_decoder           core_clk   packets, sequence numbers, layer states,
                                                         configuration checks, bank and
                                                         parameter-store writes, SE staging,
                                                         ``status_error``
u_sequencer       anthurium_sequencer         core_clk   layer phases and memory ownership
u_pointwise       anthurium_pointwise         core_clk   pixel buffer, 32-column MAC array,
                                                         requantizer, SE layers, gate scaler,
                                                         output packer
u_depthwise       anthurium_depthwise         core_clk   16-lane 3x3 depthwise unit, frame-buffer
                                                         merge register, pooling sums
u_wbank           anthurium_weight_banks      core_clk   8 x fakeram_256x128 in four pairs
u_lbuf            anthurium_line_buffer       core_clk   4 x fakeram_256x128 and the one-word
                                                         write register
u_prm             anthurium_param_store       core_clk   1 x fakeram_256x128
u_fbuf            anthurium_frame_buffer      core_clk   8 x fakeram_256x128
u_pool            anthurium_pool_store        core_clk   1 x fakeregfile_128x64
================  ==========================  =========  ==========================================

Floorplan and clocking
----------------------

Die
~~~

The core is a rectangle 1.6 times as wide as it is high, sized for 50% utilization
by the standard cells after scan insertion and the macros together. The macros take
21 x 1,404 um2 (fakeram_256x128, 16.72 x 84 um) plus 281 um2 (fakeregfile_128x64,
8.36 x 33.6 um), 29,775 um2 in all. We estimate the standard cells at 7,000 to
9,000 um2 until the first synthesis gives the figure. The core is then 73,550 to
77,550 um2, from 343 x 214 um to 352 x 220 um, and we plan with about 345 x 215 um.

The macro sizes come from the SRAM abstracts, and the SRAM timing views are typical
only (218 ps clock to output, 50 ps setup and hold). The die size and every timing
figure that involves a macro are therefore estimates.

Macro rows
~~~~~~~~~~

::

                   north: clocks, resets, scan, status_error
   +------------------------------------------------------------------+
   | FB0 FB1  FB2 FB3  FB4 FB5  FB6 FB7 | LB0 LB1  LB2 LB3  PRM POOL  |
   |          gate scaler, frame-buffer read      depthwise unit      |
  W| NoC FIFO | WB0 WB2 WB4 WB6 | MAC array | WB1 WB3 WB5 WB7 |      |
   | decoder  |   (pins east)   |           |   (pins west)   |      |
   |   pixel buffer, act_in     requantizer     output packer, act_out |
   +------------------------------------------------------------------+
                   south: act_in_*, act_out_*

The north row holds the frame buffer, the line buffer, the parameter store and the
pooling store, 13 x 16.72 + 8.36 = 225.7 um of macros. They stand in seven pairs
whose pin edges face a shared 14 um channel with a 1 um halo on each side of it.
The channels add 7 x 16 = 112 um, so the row needs 337.7 um. If the core comes out narrower,
the parameter and pooling stores move to the east end of the middle row beside the
depthwise unit. The depthwise unit sits below the line buffer, parameter store and
pooling store, whose traffic is 128 bits a cycle. The frame buffer carries little
traffic and takes the rest of the row.

The middle row holds the eight weight banks, 133.8 um of macros, around the MAC
array. Column c takes byte c of a pair-word, so the even banks, which feed columns 0
to 15, stand west of the array with their pins facing east, and the odd banks stand
east of it with their pins facing west. The floorplan script derives the channels
of both rows from the final core.

The fakeram pins lie on one 84 um edge on M4, the west edge in R0. Macros are placed
in R0 or MY only, so every pin edge can face a channel of logic. M1 to M4 are
blocked over the macros, and routes may cross them on M5 to M7. No standard-cell
row narrower than 14 um is left beside a macro. The two macro rows take 168 um of
the height plus their halos, which leaves 42 to 48 um for logic between the rows
and along the south edge.

Pins
~~~~

=====  =====  ==========================================================  =====
edge   layer  ports                                                       pins
=====  =====  ==========================================================  =====
south  M5     ``act_in_*``, ``act_out_*``                                 262
west   M4     ``noc_*``                                                   131
north  M5     clocks, resets, ``scan_*``, ``status_error``                71
=====  =====  ==========================================================  =====

The supply pins are on M9.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Signals use M1 to M7. M8 and M9 carry power only.
* One M7 track in three (every 192 nm on the 64 nm M7 grid) is kept free across the
  whole block for top-level routes. The floorplan draws routing blockages over these
  tracks before the grid, and nothing of the block, power included, lands on them.
* The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps fed by the
  block pins on M9. M7 carries no straps, only 32 nm via landings between M6 and M8
  on unreserved tracks.
* Macros connect from M5 to their M4 supply pins.
* Static IR drop stays at or under 2.5% per rail, with 3.5 mW for each
  fakeram_256x128 and 2 mW for the register file.

Spare cells
~~~~~~~~~~~

A fix after tape-out should change metal only, so the placement keeps clusters of
spare cells beside the logic. The mix follows the logic that a late fix is most
likely to touch:

* sequencer and decoder control, where a fix adds a term to a state decode, an
  enable or a count, and may need a register
* the requantizers, where rounding and saturation terms need XOR2 and XNOR2 and a
  two-way select
* the handshakes at the ports, where a fix gates ``tready`` or ``tvalid`` with one
  more term or adds a register stage
* the column datapath, where a fix corrects one bit of a sum or a select

The 7.5-track library has no mux cell, so a two-way select is an AO22 with one of
the inverters. Every spare is RVT, for leakage, and none is an adder or an SLVT
flop, so the kit update keeps each one where it stands.

============  =====  ==============================================
cell          count  use
============  =====  ==============================================
INVx2         3      polarity, the select of a two-way select
BUFx2         2      a repeater on a rerouted net, a hold delay
NAND2x1       2      control terms
NOR2x1        2      control terms
AOI22x1       1      a two-term decode
OAI22x1       1      a two-term decode
AO22x1        1      a two-way select
XOR2x1        1      a sum bit, a rounding term
XNOR2x1       1      a compare bit
SDFHx1        2      a register stage or a state bit
TIELOx1       1      holds every spare input of the cluster low
============  =====  ==============================================

Every cluster holds this mix, 16 spares and a tie cell. Every placed logic cell
must have the center of a cluster within 30 um, so that a fix never needs a long
route to its spares. The clusters are placed after global placement. The first ones
go to the logic cell nearest the centroid of each bin of a 9 x 6 grid over the core
that holds 50 logic cells or more. The logic cell farthest from every cluster then
gets a cluster of its own until none is left beyond 27 um. The last 3 um are left
for the legalizer. The placement repair adds buffers after the clusters, so the
revision 1.2 level's cover also takes a point every 5 um along each row. The
frozen layout r35 has 80 clusters and 1,280 spares (1.43% of its routed logic
cells), and the revision 1.2 layout r42 has 86 clusters and 1,376 spares
(1.47%).

A cluster ``spare_NN`` contains the cells ``spare_NN_inv0`` to ``spare_NN_flop1``
and the tie cell ``spare_NN_tie``, which drives the net ``spare_NN_low``. Spare
outputs are left open. The gates and the tie cell are kept from every repair step.
The layout check counts the spares by type and measures the reach, and the ECO
check compares each spare with the frozen database.

A spare flop is a sink of the clock tree from the start. It takes the ungated
clock of the nearest functional flop (``core_clk`` or ``noc_clk``), so a fix uses
it without a change to the tree. Its D, SI and SE inputs are tied low, so an
unused spare flop holds 0 and is on no chain. A fix that uses a spare flop also
puts it on the chain that passes nearest. The SI of the spare takes the QN of the
chain flop before it, the next flop's SI takes the QN of the spare, and SE joins
the scan enable of that chain. The chain grows by one flop. Chains are 646 and 647
flops long and may differ by at most 8, so a chain can take used spare flops until
it is 654 flops long, while the shortest chain holds 646. The scan shift
simulation then traces and flushes the longer chain, and the chip's test patterns
must be generated again for the new length.

Clocks and modes
~~~~~~~~~~~~~~~~

``core_clk`` is one-sixth of the 6,400 MT/s LPDDR5 rate. ``noc_clk`` is
asynchronous to it, and the ingress FIFO and the reset synchronizers are the only
crossings. The FIFO crossing and the asynchronous reset inputs are bounded at
0.9375 ns.

=============  =========  =======  ===================  ===========  ===========
mode           scan_mode  scan_en  period               setup        hold
                                                        uncertainty  uncertainty
=============  =========  =======  ===================  ===========  ===========
func           0          0        core_clk 0.9375 ns   30 ps        8 ps
\                                  noc_clk 1.25 ns      35 ps        8 ps
scan_shift     1          1        both clocks 10 ns    30 ps        8 ps
scan_capture   1          0        core_clk 0.9375 ns   30 ps        8 ps
\                                  noc_clk 1.25 ns      35 ps        8 ps
=============  =========  =======  ===================  ===========  ===========

Every mode is closed at the slow corner (SS, 0.63 V, 100 C) and the fast corner,
with 5% OCV and a further 10% on the SRAM delays. Clock gates are ICG cells
behind a wrapper, with the test enable on ``scan_en``.

1,250 MHz grade
~~~~~~~~~~~~~~~

The faster grade pairs the engine with LPDDR5X at 7,500 MT/s, so ``core_clk`` runs
at one-sixth of that rate, 0.8 ns (1,250 MHz). Its function is revision 1.2 of this
document. Ports, modes, scan chains, memories and the cycle budget are those of
revision 1.2. The sections above hold for the grade, apart from the period, bounds
and stated power in the tables below and the added multiplier stage. The grade is
built on the updated kit.

=============  =========  =======  ===================  ===========  ===========
mode           scan_mode  scan_en  period               setup        hold
                                                        uncertainty  uncertainty
=============  =========  =======  ===================  ===========  ===========
func           0          0        core_clk 0.8 ns      30 ps        8 ps
\                                  noc_clk 1.25 ns      35 ps        8 ps
scan_shift     1          1        both clocks 10 ns    30 ps        8 ps
scan_capture   1          0        core_clk 0.8 ns      30 ps        8 ps
\                                  noc_clk 1.25 ns      35 ps        8 ps
=============  =========  =======  ===================  ===========  ===========

``noc_clk`` stays at 800 MHz. The tile buffer and the NoC keep their own delays, so
the port budgets stay the same in nanoseconds. The time left inside the block at
the activation ports falls by 137.5 ps, to 470 ps in and 425 ps out.

============================================  ==============  ==================
budget                                        1,066.7 MHz     1,250 MHz
============================================  ==============  ==================
``core_clk`` period                           0.9375 ns       0.8 ns
``act_*`` input / output delay                330 / 375 ps    330 / 375 ps
``noc_t*`` input / output delay               550 / 500 ps    550 / 500 ps
FIFO crossing and reset input bound           0.9375 ns       0.8 ns
stated power, each fakeram_256x128            3.5 mW          4.11 mW
stated power, fakeregfile_128x64              2 mW            2.35 mW
static IR drop per rail                       2.5%            2.5%
benchmark layer                               68,000 cycles   68,000 cycles
============================================  ==============  ==================

The stated macro power scales with the clock, rounded up. The benchmark budget
stays in core cycles, and the reference model and the testbench count it with
``core_clk`` at 0.8 ns. Because ``noc_clk`` does not speed up, a phase that waits
on the NoC stream takes more core cycles than in the 1,066.7 MHz grade.

At 0.8 ns each multiplier takes one more pipeline stage, in every column of the
pointwise array and in every depthwise lane. The operand registers stay where they
are, so a weight still reaches its multiplier at most four cycles after its bank
read. The latency from the operands to the accumulator therefore grows by one
cycle in the columns and in the lanes. The accumulate loop stays one cycle, and
the issue rules, the result order and the memory maps are those of revision 1.2.

From release 1.4 every macro clock pin of the grade has a clock gate of its own.
Each 256x128 wrapper gates its macro's clock with the registered access that
drives the chip enable, and the register file gates its read and write clocks with
the registered read and write enables. The chip enables stay connected, and
``scan_en`` opens every gate in shift. A macro is therefore clocked only in the
cycles in which it is accessed, and the port behaviour and cycle counts do not
change. The gates are cells of higher drive than the block's other clock gates and
stand beside the macro pins, so that the pins' transition stays under 50 ps at TT.
The SRAM clock tree drives the gates' clock pins and keeps its lead on the
registers, which is measured with the gates in the power record of the grade.
