Clean rebuild at the frozen outline
===================================

Run r09 is one ``make signoff SIGNOFF_FLAGS="--record -j 6"`` from an
empty build folder on commit 1b6d455 (RTL of commit 24b7225), on four
threads. It is the first run of the two-round ECO that ``make signoff``
built from synthesis, and the first since run r06 at the outline declared
at RTL freeze.

.. image:: r09_routed.png

In runs r07 and r08 the floorplan sized the core from synthesis, so the
registers that synthesis now keeps grew the die from 3,190.56 x 797.58 um
to 3,205.44 x 801.36 um. The floorplan script now holds the core at its
size at freeze (205 rows of 6,605 sites) and reports the utilization that
follows. The feed points for static IR did not move, because the
TopMetal2 crossings keep their pitch from the die origin.

.. code-block:: text

   floorplan: cells 672402 um2, scan growth 99894 um2 (6882 flops), macros 521563 um2
   floorplan: 52% utilization asks for a core of 3185.28 x 778.68 um
   floorplan: core 3170.40 x 774.90 um, utilization 52.7%

The smaller core changed the placement, and the notch coefficient add
that limited runs r07 and r08 came out with more margin. The same
endpoint is still the worst at the slow corner.

.. list-table:: clk_core setup at the slow corner, ns
   :header-rows: 1

   * - Stage
     - r07 and r08
     - r09
   * - Global route (estimated parasitics)
     - -0.576
     - -0.428
   * - ``droute.odb``, the ECO's own extraction
     - -0.47
     - -0.40
   * - ``eco.odb``, the ECO's own extraction
     - -0.17
     - -0.13
   * - Sign-off
     - +0.015
     - +0.107

The first ECO round padded five late clock-gate groups, set the six SRAM
branches to lead the flop mean by 0.334 to 0.349 ns, upsized 15 SRAM
input drivers, buffered seven SRAM outputs (the largest
``u_fft_bank1.u_macro/B_DOUT[9]`` at 83.0 fF) and repaired 11 added, 5
removed and 41 resized cells, with 109 nets rerouted. The second round
found the tree within its targets, upsized three more SRAM input drivers
and resized eight cells. Both rounds
ended with no router violation and no antenna violation.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 406 s
   PASS  electrical   19 of 19 items passed, 403 s
   PASS  drc          3 of 3 items passed, 3227 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack after sign-off's extraction, ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup r08
     - Setup r09
     - Hold r08
     - Hold r09
   * - func
     - slow
     - +0.015
     - +0.107
     - +0.147
     - +0.164
   * - func
     - typical
     - +1.896
     - +1.847
     - +0.101
     - +0.103
   * - func
     - fast
     - +2.384
     - +2.351
     - +0.063
     - +0.069
   * - shift
     - slow
     - +9.097
     - +8.702
     - +0.147
     - +0.164
   * - shift
     - typical
     - +10.026
     - +9.803
     - +0.101
     - +0.103
   * - shift
     - fast
     - +10.521
     - +10.456
     - +0.063
     - +0.069

The worst setup endpoint at slow is
``u_notch_bank.g_unit[0].g_split_add.high_held_re[12]``. Every other
sign-off check passed: lock, design, bench, coverage (97.2% lines, 96.5%
branches), mutants (28 of 30, 19 of 20), gatesim, size, structure,
crossings, equiv, rtl, placement, macros, grid, routing (0 violations,
2.79 m of wire), antenna, DRC (0 markers; the SRAMs are black boxes and
density is not checked), LVS, parasitics, corners, clocks (port skew
0.138 ns), sdc, constrained, exceptions, power (70.7 mW, 36.1 mW of it in
the clock network), IR (0.134%, 1.61 mV) and goals. The final layout
holds 54,812 cells and 980,594 um2 of cell area.

.. list-table:: The project's clock check on the final layout, func, ns
   :header-rows: 1

   * - Corner
     - Flop mean
     - Latest flop
     - SRAM pins
     - Skew
     - Spread of the means
   * - slow
     - 2.350
     - 2.447
     - 2.007 to 2.028
     - 0.440
     - 0.088
   * - typical
     - 1.495
     - 1.556
     - 1.265 to 1.289
     - 0.290
     - 0.054
   * - fast
     - 1.001
     - 1.045
     - 0.836 to 0.864
     - 0.209
     - 0.066

Every project check passed in the same ``make signoff``: the clock check
in both modes at every corner, the hold report (1,161 hold buffers,
18,959 um2, 1.93% of the cell area, worst SRAM input +0.040 ns and worst
chain +0.037 ns at fast), the scan shift simulation, the floorplan,
TopMetal2, feed-point and four-state checks, and each fault target. In
``shift`` the scan clock reaches the ``clk_adc`` mux with a 1.296 ns edge
at slow (1.41 ns in r08). No clock-path slew limit is set, so the check
reports it only.

The stages took 1.6 minutes to the power grid, then 11.8 placement, 12.4
clock tree, 16.3 global route, 51.1 detailed route, 51.3 for the two ECO
rounds with their extractions, 0.5 final layout and GDS, 9.0 views, 54
sign-off (``-j 6``) and 13 for the project's checks, 3 hours 40 minutes
in all. A second full run (below) shared the machine, as did a CI run
during placement.

At the same time, ``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in
a separate checkout of commit ad867e3, the flow of run r08, from an empty
build folder. It reproduced runs r07 and r08 exactly (the same slack summaries after
placement, tree and global route, the same ECO log lines in both rounds,
SIGNOFF PASS with setup +0.014971 ns and hold
+0.063303 ns, and ``runs/signoff.csv`` unchanged), and every project
check passed. The flow of r08 therefore rebuilds from synthesis in one
run, at the thread count of four.
