Trial netlist to placement
==========================

Run trial-place-1 took the full design from the RTL at commit 0a43d0d through synthesis, floorplan, macro placement, pins, power grid, scan and placement on the first outline of the plan, 2,148 x 1,790 um. Run trial-place-2 repeated it on the outline that the measured area gives. The stage log (``trial_place_stages.txt``) holds both, first run first.

Outline
-------

The first run measured 0.998 mm2 of standard cells after scan, repair and legalization, against the 0.70 mm2 that the plan assumed, and 64.3% utilization::

   report_8.0128     12 s  clk_core 8.0128 ns: WNS -0.398 ns, ... utilization 64.3%

The plan's outline was derived from the cell estimate, so it was re-derived from the measured area. The clock tree and repair are expected to add about 10% to the standard-cell area, which gives 56% at a die height of about 1,955 um. The die was set to 2,370 x 1,975 um (aspect 1.2000), and placement reads 52.7% on it::

   PASS  outline      die 2370.00 x 1975.00 um, aspect 1.20000, smallest core margin 17.52 um
   PASS  utilization  52.7% (at most 56% +1), cells 0.998 mm2, macros 1.383 mm2, core 4.519 mm2

The outline is not yet frozen. It is set at RTL freeze from the routed area.

Timing
------

Both periods are within 5% at placement (``trial_place_timing_8.3333.txt`` and ``trial_place_timing_8.0128.txt``)::

   clk_core         -0.055     -0.315     -0.382     (8.3333 ns: setup WNS, TNS, hold WNS)
   clk_core         -0.367    -33.209     -0.382     (8.0128 ns)

Every worst path is the accumulate stage of a row, from a derotated product register to an accumulator, with 42 to 52 cells including buffers::

   -0.367     49  g_row[0].u_row.product_i[48]$_DFF_P_/Q -> g_row[0].u_row.acc_i[619]$_DFF_PN0_/D

Each product register feeds eight taps of both signs, and the biased three-input add follows it in the same cycle. The fix belongs in the RTL (a select-and-negate stage before the adders, or a registered copy of each product per tap group) and is planned before RTL freeze. No flow setting was used to hide it.

The 256 bank read paths, from ``B_DOUT`` to the capture register beside each macro, keep 0.726 ns at 8.3333 ns and 0.415 ns at 8.0128 ns, with 0.012 ns of wire. Wire and skew stay within the 0.44 ns allowance of the specification, with ideal clocks. The skew share is measured only after the clock tree.

What was not run
----------------

Clock tree, hold repair, global and detailed routing, and extraction were not run. The hold figures above are before any repair. Congestion was not judged, since global routing was not run.
