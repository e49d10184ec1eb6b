Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. Each finding below was shown by a failing case. The plan was fixed as noted, and each row names the test or run that covers the finding. A second reading of the plan gave findings S1 to S4, which were settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 36-bit metric sent in one 32-bit word loses its upper bits, and taps saturated to -32,768 make a full-scale metric of 2^36, which wraps a 36-bit sum to 0.
     - high
     - Taps saturate symmetrically to plus or minus 32,767. The metric is 36 bits and is sent as two words, so the frame has 70 words.
     - bench run ``test=fullscale``
   * - R2
     - A reset of the sending domain cleared a crossing payload while the partner still sampled it: a write of 0 to register 0, cleared read data, and a word count of 0 for a discarded segment.
     - high
     - Payload registers have no reset and load only while their handshake is idle. The specification states the outcome of a reset in each handshake phase.
     - bench run ``test=resets``
   * - R3
     - The next segment overwrote the result SRAM while a frame was held off by ``res_ready``.
     - high
     - A segment's first pass starts only after the previous frame's ``res_last`` is accepted.
     - bench run ``test=stall``
   * - R4
     - With a step count of 0 the winning grid CIR was never copied, and the frame carried stale grid taps.
     - high
     - The copy runs during the final pass, which always runs.
     - bench run ``test=steps`` (step count 0, grid step 2)
   * - R5
     - With three rows, pass 5 gave hypotheses 16 and 17, outside the grid, and the result depended on ``ROWS``.
     - high
     - A row whose hypothesis index would be 16 or more is gated and left out of the comparison.
     - the reference model's tests compare both sizes, and bench run ``test=rows`` on the RTL
   * - R6
     - A ``smp_first`` arriving within about six sample cycles after ``smp_last`` found the capture side still armed, and a second segment overwrote the banks.
     - high
     - The capture side takes one segment per rise of ``capture_arm`` and clears its armed flag at ``segment_ready``.
     - bench run ``test=backtoback``
   * - R7
     - The bank read budget assumed 0.15 ns of flip-flop setup. With 0.32 ns and a clock-to-output of 6.97 ns only 0.44 ns is left for wire and skew.
     - high
     - Budget restated. Each bank's ``B_CLK`` and its capture register share one clock-gate output, and the capture register is placed beside the macro.
     - routed timing report of the 256 bank read paths at both periods (run route-8: 0.644 and 0.324 ns, with wire and skew up to 0.170 ns of the 0.44 ns budget). The 0.35 ns reserve at 8.0128 ns is missed in banks 0, 1, 3 and 7, where about 0.14 ns of wire lies behind the ``B_DOUT`` pins. Route-6 held it at 0.364 ns. The clock report of route-8 shows that ``B_CLK`` shares a leaf with 4 of its 32 capture registers in every bank and arrives within 0.034 ns of them.
   * - R8
     - A core of 2,110 x 1,760 um with the 17.5 um margin gave a die of aspect 1.19499, outside the locked window.
     - medium
     - The die is set first at exactly 1.2 and the core is derived from it.
     - sign-off goal ``die_aspect`` and the floorplan check in CI
   * - R9
     - The aspect window of 1.195 to 1.205 let a die of 1.205 pass.
     - medium
     - Narrowed to 1.199 to 1.201.
     - sign-off goal ``die_aspect``
   * - R10
     - The plan counted 116 north pins and 188 in all.
     - low
     - Corrected to 115 and 187.
     - floorplan check (pin sides)
   * - R11
     - A pass needs 2,053 bank reads, not 2,052, so a segment takes 32,375 cycles.
     - low
     - Throughput table corrected.
     - ``FIGURE segment_cycles`` of bench run ``test=workload``
   * - R12
     - The SRAM hold figures were the tables' worst entries.
     - low
     - Restated as about 0.6 ns (address) and 0.7 ns (data) at the slow corner and 0.25 ns at the fast corner.
     - hold at the SRAM inputs in the routed timing report, slow and fast (run route-8: +0.174 and +0.048 ns with 986 delay cells, where route-4 missed by 0.037 and 0.136 ns with 1,310)
   * - S1
     - A dropped segment left every later segment correlated with the wrong code, and a core reset in the middle of a code misaligned the code stream.
     - high
     - Codes pair with ``smp_first`` by order through a sequence number. Codes of dropped segments are discarded, pairing restarts after a reset or a code flush, and the first pass waits for the complete code.
     - bench run ``test=code``
   * - S2
     - A core reset near the end of a capture let the capture side re-arm on a fall and rise of ``capture_arm`` that straddled the segment's end, so the next segment overwrote banks being read.
     - high
     - The capture side abandons a segment when it sees ``capture_arm`` low before it has raised ``segment_ready``, and arms only on a later rise.
     - bench run ``test=resets``
   * - S3
     - The plan did not say when a segment takes its parameters, so a register write during processing could split the grid between two offsets.
     - medium
     - All segment parameters are copied when the segment is accepted. ``Np`` belongs to the code.
     - bench run ``test=regs`` (parameters rewritten during the passes of a segment, whose frame must match the model's)
   * - S4
     - Debug SRAM reads had no defined outcome when they met a pass, a code write or a capture.
     - medium
     - A debug read is served only while the block is disabled and idle, and is otherwise refused at once with data 0 and a status flag.
     - bench run ``test=regs``
