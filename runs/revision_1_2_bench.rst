Revision 1.2 bench: lost packets and writes past the end
========================================================

Revision 1.2 of the decoder reports two events that release 1.1 passes over
silently: a header ahead of the expected sequence number, and a WEIGHTS, LATE or
DWPARAM beat dropped past the end of the banks or the parameter store
(specification, Packet handling, Revision 1.2: lost packets and writes past the
end). The reference model now gives the flag of either release, and one testbench
checks either of them. The include folder of the design description picks the
release: ``design.json`` compiles the bench with release 1.1 expectations on
``rtl/``, and ``designs/anthurium_irb_metal_eco.json`` compiles it with revision
1.2 expectations on the patched copy in ``build/metal_eco/rtl``.

The make runs below were made in the checkout at 52955e1, and the sign-off runs in
the checkout at 71be496, with the revision 1.2 level's sign-off configuration not
yet committed. Both hold the bench and cases of 66c2f1c and the patch of 91a8a06,
and no later commit up to 71be496 touches a bench, case or RTL file.

Where the flag is checked
-------------------------

Before this change the bench read ``status_error`` once, one cycle after the last
output beat of each layer. It now also reads it at every output beat of a layer,
since every packet that sets the flag for a layer is decided before its frame
starts and the next CONFIG waits until the frame has ended. In runs without resets
it also takes probes. The NoC source holds back from a given beat until every
earlier layer has finished, waits 64 core cycles and compares the flag with the
model's value at that beat. The generator places probes only after CONFIG, WEIGHTS
and DWPARAM packets, inside a write past the end, or in the rejected state, where
the decoder waits for nothing but the stream.

A flag miss changes no stream, so the bench prints each one as ``STATUS MISS`` and
fails at the end with their count. That lets ``make revision-check`` compare the
whole list of misses on the release 1.1 RTL with ``tests/revision_failures.txt``.

New cases
---------

Layers are counted from 0 in their case. The last two columns give the expected
flag of each layer, and of the probes where they differ from it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 8 44 9 9

   * - case
     - run
     - layer
     - what it does
     - 1.1
     - 1.2
   * - first header after reset
     - errors
     - 0
     - the stream starts at number 8192, ahead of 0; probe after the CONFIG
     - 0
     - 0
   * - gap in loading
     - errors
     - 36
     - the expansion-parameter WEIGHTS packet is lost, so the layer runs on the
       previous filler's projection weights; probes before and after the next
       WEIGHTS packet (0 and 0, 0 and 1)
     - 0
     - 1
   * - gap in running
     - errors
     - 38
     - a packet between FC1 and FC2 is lost, and FC2 arrives one ahead
     - 0
     - 1
   * - lost CONFIG
     - errors
     - 39, 40
     - the CONFIG of layer 40 is lost and sent again under the next number; it
       waits for layer 39 and is judged after it; probe after the CONFIG
     - 0, 0
     - 0, 1
   * - rejected state
     - errors
     - 42, 43
     - a rejected layer loses its DWPARAM, so its FC1 arrives ahead; the next
       CONFIG, in order, clears the flag
     - 1, 0
     - 1, 0
   * - CONFIG ahead after a rejected layer
     - errors
     - 44, 45
     - the CONFIG after a rejected layer is lost and sent again; probe after it
     - 1, 0
     - 1, 1
   * - WEIGHTS past the end
     - errors
     - 47
     - projection parameters at pair-words 1020 to 1023, with 4 beats more;
       probes at the first beat beyond (0, 0) and after the packet
     - 0
     - 1
   * - DWPARAM past the end
     - errors
     - 49
     - DWPARAM from word 0 to 259: the layer's 45 words, junk to word 255 and 4
       beats beyond; probes as above
     - 0
     - 1
   * - LATE past the end
     - errors
     - 51
     - late-load layer whose projection region fills pair-words 972 to 1023, LATE
       with 6 beats more
     - 0
     - 1
   * - wholly past the end
     - errors
     - 53
     - WEIGHTS at pair-word 65535 (4 beats) and DWPARAM at word 65535 (2 beats)
     - 0
     - 1
   * - CONFIG 32768 ahead
     - errors
     - 55
     - 32768 numbers skipped before the CONFIG; probe after it
     - 0
     - 1
   * - staged region at the top
     - errors
     - 57
     - staged SE region that ends on pair-word 1023
     - 0
     - 0
   * - writes at the ends
     - errors
     - 59
     - WEIGHTS at 1023 (2 beats), DWPARAM at 255 (1) and 240 (16), empty
       WEIGHTS at 1024 and 65535, probe (0, 0); then one beat at 1024
     - 0
     - 1
   * - short and long past the end
     - errors
     - 61
     - short WEIGHTS at 1022 whose padded beats reach 1024, long WEIGHTS at 1022
     - 1
     - 1
   * - rejected CONFIG ahead
     - errors
     - 63
     - the CONFIG of a rejected layer is lost and sent again
     - 1
     - 1
   * - lost FC2 across the wrap
     - missing
     - 8, 9
     - the streamed FC2, numbered 0, is lost; the next CONFIG fills it and lies
       one ahead; probe after that CONFIG
     - 1, 0
     - 1, 1
   * - lost LATE
     - missing
     - 10, 11
     - the LATE packet of a staged late-load layer is lost; as above
     - 1, 0
     - 1, 1
   * - stale copies at the wrap
     - stress
     - 0
     - a copy of packet 65535 arrives when 0 is expected, then a packet 32767
       behind; both carry junk and are discarded; probe after them
     - 0
     - 0
   * - wrap in order
     - noc_reset, core_reset
     - 0
     - numbers pass from 65535 to 0 in the loads; the FC1 cut resends packets
       from before the wrap
     - 0
     - 0
   * - gap and noc_rst_n
     - noc_reset, core_reset
     - 2
     - the projection-parameter WEIGHTS packet is lost (the banks hold the same
       words), DWPARAM arrives one ahead; the FC2 cut of test=noc_reset follows
     - 0
     - 1
   * - cut past the end
     - noc_reset, core_reset
     - 3
     - WEIGHTS from pair-word 1020 with 4 beats beyond, cut by noc_rst_n before
       and after the first beat beyond (test=noc_reset only)
     - 0
     - 1
   * - cuts after a CONFIG
     - noc_reset
     - 4
     - noc_rst_n 0, 2, 8 and 30 core cycles after the CONFIG, which reach the
       decoder in its decision, payload, check and header steps
     - 0
     - 0
   * - rejected layer cut
     - noc_reset
     - 5, 6
     - rejected layer with a 256-beat frame, cut after its FC2 and after the next
       CONFIG; each resend starts at the rejected layer's CONFIG
     - 1, 0
     - 1, 0
   * - renumbered resend
     - core_reset
     - 0, 1
     - after each core_rst_n the NoC moves every number by 32768 and then by
       16384 more
     - 0, 0
     - 0, 0

The new errors layers and the layers of ``test=missing`` are followed by a filler
layer whose CONFIG, in order, clears the flag in both releases. The resend after
``noc_rst_n`` without an error is covered by the three earlier cuts of
``test=noc_reset`` and by the cuts of layers 4 and 5. The case layers 36 to 64 of
``test=errors`` and 8 to 11 of ``test=missing`` are new, and so are layers 3 to 6
of the resets case. The other layers kept their streams, except that the numbers
of ``test=errors``, ``test=missing`` and the resets case start elsewhere.

The design review's revision 1.2 rows map to these cases as follows: RV-1 (stale
copies, CONFIG 32768 ahead, lost FC2 across the wrap), RV-3 (rejected layer cut),
RV-4 (renumbered resend), RV-5 (cuts after a CONFIG), RV-6 (lost CONFIG after a
clean layer), RV-7 (lost FC2, lost LATE of a staged layer), RV-9 (CONFIG ahead
after a rejected layer, rejected CONFIG ahead), RV-10 (staged region at the top),
RV-11 (writes at the ends, wholly past the end), RV-12 (short and long past the
end, empty packets) and RV-13 (cut past the end). The generator asserts the
32767-packet bound of RV-2 on every stream. RV-8 has no case, because its fix
would change the flag that these cases expect.

Results
-------

==========================  ============  ============  =====================================  ======
target                      RTL           expectations  result                                 time
==========================  ============  ============  =====================================  ======
``make model-check``        none          both          68 model cases, 0 failures              10 s
``make sim``                release 1.1   release 1.1   12 of 12 runs BENCH PASS                44 s
``make sim-revision``       patched       revision 1.2  12 of 12 runs BENCH PASS                38 s
``make revision-check``     release 1.1   revision 1.2  8 pass, 4 fail with the 42 listed       79 s
                                                        misses; the patched runs pass
==========================  ============  ============  =====================================  ======

The times of the simulation targets include a four-state compile for every run.
``make revision-check`` runs ``make sim-revision`` first. On the release 1.1 RTL
the revision 1.2 bench fails in exactly the four runs that hold cases whose flag
differs between the releases::

  test-noc_reset: BENCH FAIL 4 status_error checks missed, the first: layer 2: status_error 0 at act_out beat 0 of its frame, expected 1
  test-core_reset: BENCH FAIL 4 status_error checks missed, the first: layer 2: status_error 0 at act_out beat 0 of its frame, expected 1
  test-errors: BENCH FAIL 28 status_error checks missed, the first: probe 2 before NoC beat 7179 (layer 36): status_error 0, expected 1
  test-missing: BENCH FAIL 6 status_error checks missed, the first: probe 0 before NoC beat 3173 (layer 9): status_error 0, expected 1

The 42 misses are the frame and end checks of the 14 layers whose flag differs
(the two of the resets case count in both of its runs) and the 10 probes that
differ, and nothing else. Given the patched runs' logs in place
of the release 1.1 ones, the check fails with ``passes, but must miss 4
status_error checks`` and the like for the four runs, and it also fails when one
listed miss is taken out of the list.

Sign-off command
----------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4`` on both
levels, the release 1.1 level from ``signoff/anthurium_irb.toml`` with
``design.json`` (``build/signoff/base_function``) and the revision 1.2 level from
``signoff/anthurium_irb_metal_eco.toml`` with the patched RTL
(``build/signoff/metal_eco_function``), both on the bench of 66c2f1c:

==========  ===============================  ===============================
check       release 1.1                      revision 1.2
==========  ===============================  ===============================
lock        pass                             pass
design      pass, 14 of 14 items             pass, 14 of 14 items
bench       pass, 12 runs in 16.0 s          pass, 12 runs in 14.0 s
coverage    lines 99.47% (1,691 of 1,700),   lines 99.47% (1,692 of 1,701),
            branches 98.94% (844 of 853)     branches 98.94% (844 of 853)
mutants     30 of 30, 19 of 20 in control    30 of 30, 19 of 20 in control
==========  ===============================  ===============================

Before the new cases the release 1.1 bench took 13.2 s, and its coverage was
99.35% of lines and 98.83% of branches. The decoder lines that those runs left
uncovered, the ``noc_rst_n`` branch of the decision step, are now reached by the
cuts after a CONFIG, and no decoder line is left on either level. The control
survivor on both levels is the reset of the activation source's entry count, as
in the earlier sign-off record. On the revision 1.2 level the draw took one
mutant of the patch (``expected_valid`` stuck at 0 in ``ahead``), which
``test=missing`` caught. The bench times are the command's own figure and vary
with the load of the machine by about 2 s.

Five hand-made mutants of the patched decoder, each a copy in a scratch folder,
were run through ``test=errors``, ``test=missing`` and ``test=noc_reset``. Each
fails at least one of them:

=====================================================  ==================================
mutant                                                 failing runs
=====================================================  ==================================
``ahead`` without ``expected_valid``                   errors (probe 0, first header)
a CONFIG ahead clears the flag                         errors, missing
bank test on bits 16:11                                errors, noc_reset
store test on bits 16:9                                errors
``ahead`` missing from the decision's flag             errors, noc_reset
=====================================================  ==================================

Unchecked
---------

* The steps in which the four cuts after a CONFIG reach the decoder were read from
  a monitor on the decoder's step register in a scratch simulation, which is not
  part of the bench. The bench cannot see them, so a change of the decoder's
  timing can move a cut to another step without a failure.
* The 64-cycle probe wait rests on the FIFO and decoder latency of this RTL and
  on the previous layer having finished. A slower decoder would show as a miss.
* No netlist was simulated with the new bench (the sign-off runs above left out
  gatesim).
* RV-8 (a clean CONFIG that clears a revision 1.2 error before the affected layer
  runs) is open in the design review, and the cases expect the specification as it
  stands. The specification text of RV-2, RV-3, RV-7 and RV-14 came in e4e5914,
  after these runs. It changes no expected flag, and the bench already resends
  after ``noc_rst_n`` from the CONFIG of the running or rejected layer.
