Scan clock feed and the clock edge limit
========================================

Run r10 is one ``make signoff SIGNOFF_FLAGS="--record -j 6"`` from an
empty build folder, on the RTL of commit 24b7225 and four threads. The
first attempt ran on commit df2ad8a and was stopped during global route,
because the tree balance in its log had gone wrong (below). The second
attempt ran on commit f4bd7f7 in the same build folder, so synthesis to
placement, whose inputs had not changed, were kept and the run restarted
at the clock tree.

.. image:: r10_routed.png

Run r09 left the scan clock's port buffer, an sg13g2_buf_1 on the west
edge, driving 1.6 mm of wire to the three clock muxes at the die centre.
In ``shift`` the muxes saw a 1.296 ns edge at the slow corner, and no
clock-path slew limit was set, so the clock check only reported it. This
run carries two changes:

* The tree script swaps the port buffer to sg13g2_buf_16 and adds four
  more at most 400 um apart, the last beside the muxes.
* Both constraint files set ``set_max_transition -clock_path 0.5`` on
  every clock, and the clock check now judges every clock-tree pin
  against it. On the r09 layout the check fails in ``shift`` (four pins
  over, 1.296 ns worst), and ``clock-check-fault`` now also requires a
  slew failure on the placed database without a tree (6,509 pins over).

.. code-block:: text

   cts: scan_clk fed through 4 sg13g2_buf_16 over 1577 um to 3 muxes

The first attempt exposed a fault in the tree balance. A tap that had
overshot the latest mean by more than one pad counted negative pads. In
its second round such counts summed to zero, the measured step per pad
became infinite, no later round padded, and the SRAM branch padding,
which starts from the same step, padded nothing:

.. code-block:: text

   cts: tap round 1, 6 taps padded, inf ns a buffer, latest tap mean 2.558 ns
   cts: clk_core_trunk_early_u_spec_bank0 is sg13g2_buf_1, SRAM arrival 1.790 ns against 2.171 ns

Run r09 had met the same fault with a step of -0.199 ns and recovered by
chance. Only positive counts pad now, and a round's step replaces the
last one only when it is positive. The second attempt balanced as
intended:

.. code-block:: text

   cts: tap round 1, 3 taps padded, 0.099 ns a buffer, latest tap mean 2.558 ns
   cts: SRAM round 2, 5 branches padded, 0.099 ns a buffer
   cts: clk_core_trunk_early_u_spec_bank0 is sg13g2_buf_16, SRAM arrival 2.170 ns against 2.171 ns

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Worst clock-tree edge in ``shift``, slow
     - 1.296 ns at ``u_clock_mux_adc.u_mux/A1``
     - 0.220 ns at ``clk_detector_trunk_tap4_gates/A``
   * - ``scan_clk`` mean insertion to the ``clk_core`` flops, slow
     - 3.535 ns
     - 2.775 ns
   * - Port skew in ``shift``, slow
     - 0.138 ns
     - 0.222 ns (limit 0.6)
   * - ``clk_core`` setup, slow, global route after repair
     - -0.43 ns
     - -0.40 ns
   * - ``clk_core`` setup, slow, ECO's own extraction, ``droute.odb`` / ``eco.odb``
     - -0.40 / -0.13 ns
     - -0.32 / -0.02 ns
   * - Setup in ``func`` at sign-off, slow
     - +0.107 ns
     - +0.094 ns
   * - ``clk_core`` skew, slow
     - 0.440 ns
     - 0.429 ns
   * - Hold buffers
     - 1,161 (1.93%)
     - 1,252 (2.11%)
   * - Cells in the final layout, cell area
     - 54,812, 980,594 um2
     - 54,651, 967,717 um2
   * - Power on the workload, typical (clock network)
     - 70.7 mW (36.1)
     - 68.5 mW (33.9)

The worst setup path at slow is now the clock gating check from
``u_detector.u_peak.position[1]`` to ``clock_gate_80/GATE`` (+0.094 ns).
The notch coefficient add that bound runs r07 to r09 has more margin.
The ECO's own extraction read -0.02 ns on ``eco.odb``, about 0.11 ns
below sign-off's figure.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 429 s
   PASS  clocks       16 of 16 items passed, 828 s
   PASS  drc          3 of 3 items passed, 3603 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack after sign-off's extraction, ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.094
     - +0.218
   * - func
     - typical
     - +1.948
     - +0.130
   * - func
     - fast
     - +2.412
     - +0.059
   * - shift
     - slow
     - +8.828
     - +0.218
   * - shift
     - typical
     - +9.881
     - +0.130
   * - shift
     - fast
     - +10.477
     - +0.059

.. list-table:: The project's clock check on the final layout, func, ns
   :header-rows: 1

   * - Corner
     - Flop mean
     - Latest flop
     - SRAM pins
     - Skew
     - Spread of the means
     - Worst edge
   * - slow
     - 2.290
     - 2.387
     - 1.958 to 1.974
     - 0.429
     - 0.159
     - 0.220
   * - typical
     - 1.454
     - 1.516
     - 1.230 to 1.260
     - 0.285
     - 0.099
     - 0.170
   * - fast
     - 0.970
     - 1.021
     - 0.817 to 0.856
     - 0.203
     - 0.100
     - 0.141

The SRAM clock pins lead the flop mean by 0.316 to 0.332 ns at slow,
0.194 to 0.224 ns at typical and 0.114 to 0.153 ns at fast. In ``shift``
the worst edge is the same pin at each corner, since the scan feed's own
pins stay below it.

Every other sign-off check passed: lock, design, bench, coverage (97.2%
lines, 96.5% branches), mutants (28 of 30, 19 of 20), gatesim, size,
structure, crossings, equiv, rtl, placement, macros, grid, routing (0
violations, 2.78 m of wire), antenna, DRC (0 markers; the SRAMs are black
boxes and density is not checked), LVS, parasitics, corners, sdc,
constrained, exceptions, power, IR (0.134%, 1.61 mV) and goals. Every
project check passed in the same ``make signoff``: the clock check in both
modes at every corner, now with the edge limit, the hold report (worst
SRAM input +0.043 ns and worst chain +0.038 ns at fast), the scan shift
simulation, the floorplan, TopMetal2, feed-point and four-state checks,
and each fault target.

Synthesis to the power grid took 1.7 minutes and placement 9.7 in the
first attempt. In the second, the tree with its shift repair and check
took 10.3 minutes, global route 15.3, detailed route 45.8, the two ECO
rounds with their extractions 48, the final layout and GDS 0.5, the views
9, sign-off 60 (``-j 6``) and the project's checks 14, about 3 hours 35
minutes of stages in all. A CI run shared the machine during the first
attempt.
