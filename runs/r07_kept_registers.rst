Kept registers and the clock balance on the routed layout
=========================================================

Run ``make signoff SIGNOFF_FLAGS=--record`` on the frozen RTL (commit
24b7225) with the flow of commit dcdf719, in ``build/flow`` (4 threads;
synthesis 1.3 min, placement 8.1 min, tree and repair 13.0 min, global
route 16.9 min, detailed route 46.0 min, ECO with its extractions
33 min, final layout and GDS 2 min, views 10 min, sign-off 61 min, the
project's checks 14 min). The first attempt of the
ECO stopped, described below, and the numbers are from the second.

.. image:: r07_routed.png

Run r06 left three misses: the ``rtl`` check, two SRAM data inputs over
their slew limit and 0.681 ns of ``clk_core`` skew at the slow corner.
This run carries three changes. Synthesis keeps every register and the
coded state machines (``setattr -set keep`` on every flop, ``synth
-nofsm``). The ECO balances the core tree on the extracted parasitics
before it repairs timing, and it upsizes the drivers of SRAM inputs whose
edges are slower than 0.45 ns.

The first ECO attempt wrote ``eco_failed.odb``:

.. code-block:: text

   eco: 0 router violations, 0 nets break the antenna rules, routed 0
   Error: eco.tcl, 405 eco: not clean, database written to build/flow/eco_failed.odb

One hold buffer's output net (``net20672``, ``hold20689`` to
``place13508``) had neither wires nor guides, so the detailed router left
it open. A net that is created before the incremental global route
starts is not routed by it, and disconnecting and reconnecting a pin did
not change that in a trial. The ECO now makes every such net afresh
inside a second incremental route, under its own name and with the same
pins, and the second attempt routed clean.

.. list-table:: clk_core at the slow corner, ns
   :header-rows: 1

   * - Stage
     - r06
     - r07
   * - placed
     - +0.024
     - +0.04
   * - after the tree and repair
     - -0.037 (9 endpoints)
     - -0.038 (5 endpoints)
   * - global route, after repair
     - -0.736
     - -0.58
   * - detailed route, ECO's extraction
     - -0.14
     - -0.47
   * - after the ECO, ECO's extraction
     - +0.01
     - -0.20
   * - sign-off
     - +0.162
     - -0.013 (1 endpoint)

The ECO's balance took the estimated skew from 0.622 to 0.456 ns: 16
late groups came back to the mean and the six SRAM branches were set
0.33 to 0.35 ns ahead of it. It upsized 14 SRAM input drivers, the
worst at 0.750 ns. Its setup repair ended at -0.005 ns by its own
estimate, but the reroute of 169 nets took the slow corner to -0.20 ns
by its extraction, and sign-off read -0.013 ns on one endpoint of the
notch coefficient add.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_payload.u_macro/A_DOUT[15] 68.24 fF (at most 64)
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.012561 ns (at least 0), u_notch_bank.g_unit[0].term_shift[0]$_DFF_PN0_/Q
              to u_notch_bank.g_unit[0].g_split_add.low_held_re[12]$_DFF_PN0_/D; 1 of 14439 endpoints miss
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL rxbb (not signed off): 27 passed; failed: slack, electrical

The ``rtl`` check passes now. The slew misses are gone, but the wire from
one payload output to its capture logic, 225 um away, holds 65.5 fF.

.. list-table:: Slack after sign-off's extraction, ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.013
     - +0.148
   * - func
     - typical
     - +1.896
     - +0.102
   * - func
     - fast
     - +2.384
     - +0.061
   * - shift
     - slow
     - +9.096
     - +0.148
   * - shift
     - typical
     - +10.027
     - +0.102
   * - shift
     - fast
     - +10.520
     - +0.061

The other sign-off checks passed: lock, design, bench, coverage (97.2%
lines, 96.5% branches), mutants, gatesim, size, structure, crossings,
equiv, rtl, placement, macros, grid, routing (0 violations, 2.79 m of
wire), antenna, DRC (0), LVS, parasitics, corners, clocks, sdc,
constrained, exceptions, power (69.8 mW), IR (0.139%, 1.67 mV) and goals.
Synthesis gave 42,477 cells without buffers (52 more flops than r06), and
the final layout holds 54,707 cells and 972,693 um2 of cell area.

The floorplan sizes the core from synthesis, so the die grew from
3,190.56 x 797.58 um to 3,205.44 x 801.36 um with the kept registers.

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
     - 2.488
     - 2.029 to 2.061
     - 0.460
     - 0.065
   * - typical
     - 1.504
     - 1.568
     - 1.272 to 1.298
     - 0.296
     - 0.042
   * - fast
     - 1.006
     - 1.063
     - 0.852 to 0.873
     - 0.210
     - 0.059

Every project check passed: the clock check in both modes at every
corner (skew 0.681 ns in r06, 0.460 ns here), the hold report (1,195 hold
buffers, 19,514 um2, 2.01% of the cell area, worst SRAM input +0.031 ns
at fast), the scan shift simulation, the floorplan, TopMetal2,
feed-point and four-state checks, and each fault target.

In shift the scan clock reaches the ``clk_adc`` mux input with a 1.41 ns
edge at the slow corner. No clock-path slew limit is set, so the clock
check reports it only.

What followed: a second ECO round on a copy of this database (the same
script run on ``eco.odb`` and its extraction) gave +0.070 ns of setup and
+0.063 ns of hold in ``signoff --only slack,electrical``, and left the
payload output at 68.24 fF. The ECO stage was then given two rounds and
a buffer on every SRAM output whose net is over 54 fF.
