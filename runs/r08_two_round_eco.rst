Two ECO rounds and buffered SRAM outputs
========================================

Run r08 starts from the detailed route of run r07 (``droute.odb`` and
every stage before it are the same, since their inputs did not change)
and reruns the ECO with the flow of commit ba2ac76, then the final
layout, GDS and views with ``make views BUILD=build/r08``. Sign-off and
the project's checks then ran as ``make signoff BUILD=build/r08
SIGNOFF_FLAGS="--record -D build=build/r08 -j 12"`` (ECO 52 min in two
rounds with their extractions, views 10 min, sign-off 64 min,
the project's checks 11 min).

.. image:: r08_routed.png

Run r07 missed setup by 0.013 ns on one endpoint of the notch
coefficient add and left one payload SRAM output at 68.24 fF. The ECO now
runs two rounds, and before its timing repair it buffers every SRAM
output whose net holds more than 54 fF at the slow corner.

The first round buffered six SRAM outputs (the payload's A_DOUT[15] at
68.5 fF, A_DOUT[12] at 64.5 fF, A_DOUT[14] at 63.4 fF, A_DOUT[13],
A_DOUT[8] and one FFT bank 0 output), upsized 14 SRAM input drivers and
set the core tree as in r07. The second round found the tree within its
targets, upsized two more SRAM input drivers, resized ten cells and
rerouted 43 nets.

.. list-table:: clk_core at the slow corner, by the ECO's own extraction, ns
   :header-rows: 1

   * - Database
     - Setup
     - TNS
     - Hold (both modes)
   * - ``droute.odb``
     - -0.47
     - -5.87
     - -0.01
   * - ``eco1.odb``, after the first round
     - -0.18
     - -0.47
     - +0.03
   * - ``eco.odb``, after the second round
     - -0.17
     - -0.29
     - +0.03

The ECO's extraction scales the nominal OpenRCX capacitance by 1.12 at
the slow corner, and it reads slower than sign-off's: the worst endpoint
is the same in both (``g_split_add.low_held_re[12]``), and sign-off read
+0.015 ns on it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier start of the same sign-off run, with the r07 rows for
``slack`` and ``electrical`` still in the pending list, showed both checks
passing and failing only on those rows. It was stopped, the rows were
removed, and the run above started afresh.

.. list-table:: Slack after sign-off's extraction, ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.015
     - +0.147
   * - func
     - typical
     - +1.896
     - +0.101
   * - func
     - fast
     - +2.384
     - +0.063
   * - shift
     - slow
     - +9.097
     - +0.147
   * - shift
     - typical
     - +10.026
     - +0.101
   * - shift
     - fast
     - +10.521
     - +0.063

Every other sign-off check passed: lock, design, bench, coverage (97.2%
lines, 96.5% branches), mutants, gatesim, size, structure, crossings,
equiv, rtl, placement, macros, grid, routing (0 violations, 2.79 m of
wire), antenna, DRC (0 markers; the SRAMs are black boxes and density is
not checked), LVS, parasitics, corners, clocks (port skew 0.125 ns),
sdc, constrained, exceptions, power (69.8 mW, 35.2 mW of it in the clock
network), IR (0.139%, 1.67 mV) and goals. The final layout holds 54,713
cells.

.. list-table:: The project's clock check on the final layout, func, ns
   :header-rows: 1

   * - Corner
     - Flop mean
     - Latest flop
     - SRAM pins
     - Skew
     - Spread of the means
   * - slow
     - 2.369
     - 2.470
     - 2.031 to 2.055
     - 0.439
     - 0.065
   * - typical
     - 1.504
     - 1.565
     - 1.279 to 1.291
     - 0.286
     - 0.042
   * - fast
     - 1.006
     - 1.063
     - 0.857 to 0.871
     - 0.205
     - 0.059

Every project check passed in the same ``make signoff``, with the
sign-off run's extracted parasitics where they time: the clock check in
both modes at every corner, the hold report (1,195 hold buffers,
19,514 um2, 2.01% of the cell area, worst SRAM input +0.034 ns and worst
chain +0.044 ns at fast), the scan shift simulation, the floorplan,
TopMetal2, feed-point and four-state checks, and each fault target.

What was not run: ``make signoff`` from synthesis with the two-round ECO
in one run. The stages up to the detailed route are those of run r07,
whose inputs the change did not touch, and the make stamps confirmed that
they were up to date.
