===============================
Cividale-RXBB integration notes
===============================

Cividale-RXBB is delivered as one flat hard block, ``rxbb``, in IHP SG13G2.
It is a 4:1 rectangle whose long north and south edges face its two
neighbours, the host fabric and link controller in the north and the ADC in
the south. The outline is fixed at RTL freeze. The planning core is about
2,830 by 708 um. The synthesis is larger, and the die at freeze is
3,190.56 by 797.58 um, which the floorplan holds from run r09 on. The
README states it with the run that produced it. The ports and
registers are specified in *Cividale-RXBB interface*, and the design in
*Cividale-RXBB receive baseband*.


Views
=====

``make views`` builds the views below from the final routed database, all
in ``build/flow/views``. Each Liberty view is written
in an OpenROAD session that loads its corner alone, so a fast view never
carries slow delays. The views of run r10 are the current ones.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - Full layout with the six kit SRAMs as references, nothing on
       TopMetal2
     -
   * - LEF
     - Outline, pins, obstructions on Metal1 to TopMetal1
     -
   * - Liberty
     - Timing model of the block
     - Slow, typical and fast, each for ``func`` and ``shift``
   * - Netlist
     - Verilog netlist with scan chains inserted
     -
   * - SPEF
     - Extracted parasitics
     - Slow (max RC), typical, fast (min RC)
   * - SDC
     - The block's constraints
     - ``func`` and ``shift``

The SRAM timing in every view comes from the kit's Liberty for each corner.


Supplies and power grid
=======================

The block has one supply pair, VDD and VSS, on vertical TopMetal1 straps,
which are its supply pins. The SRAM array supply (``VDDARRAY!``) is tied to
VDD inside the block. Nothing in the block is drawn on TopMetal2, so the
chip can route its own TopMetal2 grid over the whole block.

The block's IR analysis assumes that your TopMetal2 straps cross it east to
west every 100 um, alternating VDD and VSS, with vias down to every
TopMetal1 strap of the same net at each crossing. The block keeps its static
drop within 2% of the supply on each rail, counted from those crossings.
Your own drop down to the crossings adds to it and must fit the chip's
share of the supply budget. Where your straps are wider than 5 um and run
side by side over 50 um, they must keep 5 um apart (the kit's rule
TM2.bR).


Clocks
======

The three functional clocks must arrive edge-aligned within 0.15 ns at the
block's pins, because every crossing between them is timed as a
single-cycle path. The port budgets count from the mean arrival of each
clock at the block's registers, so when you time a neighbour against the
block, use that mean insertion as the block's clock latency. The table
gives it on the final layout of run r10, with sign-off's extracted
parasitics, as the project's clock check measures it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 12 38

   * - Clock
     - Frequency
     - Pin
     - Insertion limit
     - Mean insertion, slow / typical / fast
   * - ``clk_core``
     - 144 MHz
     - North, west end of the gap
     - 2.7 ns
     - 2.290 / 1.454 / 0.970 ns (latest sink 2.387 ns at slow)
   * - ``hclk``
     - 72 MHz
     - North, west end of the gap
     - 2.7 ns
     - 2.331 / 1.483 / 1.023 ns
   * - ``clk_adc``
     - 24 MHz
     - South, west end of the gap
     - 2.7 ns
     - 2.449 / 1.553 / 1.071 ns
   * - ``scan_clk``
     - 50 MHz
     - West, middle band
     -
     - 2.775 / 1.775 / 1.210 ns to the ``clk_core`` flops

The three means stay within 0.159 ns of each other at every corner.
Every clock-tree pin keeps its edge within 0.5 ns in both modes (0.220 ns
at worst, at the slow corner).


Port budgets
============

Each budget is the limit that the block meets at its pins. Inputs are
assumed to be driven by sg13g2_buf_4, and each output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 18 30

   * - Ports
     - Clock
     - Input max / min
     - Output
     - Counted from
   * - ``adc_*``
     - ``clk_adc``
     - 16.0 / 1.0 ns
     -
     - ``clk_adc`` at the pin
   * - ``lc_*``
     - ``clk_core``
     - 3.1 / 0.3 ns
     - 2.8 ns
     - Mean clock arrival
   * - ``h*``
     - ``hclk``
     - 6.2 / 0.5 ns
     - 7.0 ns
     - Mean clock arrival
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 8.0 / 1.0 ns
     - 8.0 ns
     - Mean clock arrival


Resets and test pins
====================

``rst_core_n`` and ``rst_adc_n`` come from the chip's reset controller and
may be asserted and released at any time, because each is synchronized
inside the block for assertion and release. ``hresetn`` is the AHB bus reset
and must be synchronous to ``hclk``, within the AHB input budget. The
minimum length of each reset is given in *Cividale-RXBB receive baseband*,
section Host interface and registers. The block refuses every AHB transfer
with ERROR while its core domain is in reset, so a host must not treat the
end of ``hresetn`` as the end of the block's reset.

``test_mode`` and ``scan_en`` must be held at 0 in functional operation.
For scan shift both are 1, ``scan_clk`` clocks every register through the
block's clock muxes, and all three resets must be held high. The core and
ADC resets matter most, because ``test_mode`` bypasses their
synchronizers. The functional outputs toggle during shift.


Scan chains
===========

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 11 hold the ``clk_core`` flip-flops, gated clocks included,
chains 12 to 14 the ``hclk`` flip-flops and chain 15 the ``clk_adc``
flip-flops. Each chain
stays inside one functional domain and has no lockup latch. The chain
order and lengths are written by the flow with the netlist. Capture with
``scan_clk`` is not signed off, so the test-mode timing views cover shift
only.


Formal proofs
=============

The split add of the notch bank reads a section's accumulator in the cycle
before it writes the sum back. ``make proof`` runs SymbiYosys on the frozen
RTL and proves that this early read is safe in every state reachable from a
core reset. When the first multiplier's write lands on section *s*, the
split add read section *s* in the cycle before, and the accumulator of *s*
still holds the word that it read, so no gradient or normalization write
of either multiplier, arm load, window end or configuration write came in
between. This holds with one and with two multipliers.

The bank proof assumes only that ``arm`` is asserted with ``fe_valid`` and
that strobes are at least 18 ``clk_notch`` cycles apart. Every other input
is free, and so is every value that a write puts into an accumulator. The
free values keep the proof small and can only add behaviour. Two more
proofs show that the design gives these assumptions. The strobes of
``rx_front_end`` are at least 18 core cycles apart for a core reset in any
cycle, across the reset as well, and for any ADC toggle that changes only at
a ``clk_adc`` edge. The toggle is a ``clk_adc`` register with a
synchronous reset, so this covers an ADC reset alone. The strobes stay 18
apart when the toggle is held only to one change in six core cycles. The ``arm`` output
of ``rx_detector`` includes ``fe_valid`` in its AND term, and the third proof
confirms that it is never asserted without it.

.. list-table:: One ``make proof`` run on the RTL of commit 24b7225, wall time per proof
   :header-rows: 1
   :widths: 50 20 15 15

   * - Proof
     - Engine
     - Result
     - Time
   * - Split add, one multiplier
     - ABC PDR
     - Proved
     - 9 s
   * - Split add, two multipliers
     - ABC PDR
     - Proved
     - 11 s
   * - Split add, only the arm strobe spaced, one and two multipliers
     - ABC PDR
     - Proved
     - 12 s, 11 s
   * - Split add, strobes 16 apart (one multiplier) and 13 apart (two)
     - ABC PDR
     - Proved
     - 8 s, 11 s
   * - Front-end strobes 18 apart, toggle at ``clk_adc`` edges
     - ABC PDR
     - Proved
     - 2 s
   * - Front-end strobes 18 apart, one toggle change in six cycles
     - ABC PDR
     - Proved
     - 2 s
   * - Detector arms only with a strobe
     - ABC PDR
     - Proved
     - 1 s

Two cover runs with Yices show that a split write that lands is reached
within 24 cycles and that two strobes exactly 18 cycles apart are reached
within 80. No proof rests on Yices. ``make proof-fault`` must end each of its runs in a
counterexample, and it does: the bank with strobes 15 cycles apart (one
multiplier) and 12 apart (two), the bank with an arm that needs no strobe,
a front-end claim of 19 cycles and a reversed arm rule. In the 15-cycle
counterexample, a second arm comes in the cycle where the normalization
update of section 2 reads its word, and the write in the next cycle
overwrites the word that the arm loaded. The design therefore has two
cycles of margin with one multiplier and five with two.

The bank counts cycles of the gated ``clk_notch``, and the front end counts
core cycles. Because the bank proof also holds when only the strobe that
carries an arm is spaced, other strobes may come closer in ``clk_notch``
cycles. The gate stops ``clk_notch`` only between windows, and the
detector arms at least 256 strobes after the gate opens, so the gap before
a strobe that carries an arm is the same in both counts. That step is read
from ``rx_window`` and ``rx_detector`` and is not proved. The proofs cover the
``func`` mode only. A first form of the bank proof without the cut ran for
15 minutes on ABC's PDR without a result, which is why the written values
are cut.


Status
======

The RTL is frozen at commit 24b7225. Run r10 (*Scan clock feed and the
clock edge limit* in the runs folder) built it from an empty build folder
to the signed-off GDS with ``make signoff SIGNOFF_FLAGS="--record -j
6"``, restarted once at the clock tree after a fix to the tree script,
and gave SIGNOFF PASS. The table gives the r10 result by check.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and notes
   * - lock, design, bench, coverage, mutants, goals
     - Passed
     - All eleven testbench runs pass. ``FIGURE arm_cycles`` 1,152 (limit
       1,400), ``FIGURE sample_cycles`` 18 (limit 18). Lines 97.2%,
       branches 96.5%. Mutants 28 of 30 and 19 of 20.
   * - gatesim
     - Passed
     - Every run on the synthesized and the final netlist, from three
       random starts and from all ones.
   * - size, structure
     - Passed
     - ``htrans[0]`` is allowed unread, with its reason.
   * - equiv, rtl
     - Passed
     - The final netlist equals the synthesized one, and every register
       of the final netlist matches its RTL register. Synthesis keeps
       every register and the coded state machines for this (run r07).
   * - crossings
     - Passed
     - In ``func``, with the three functional clocks related and the two
       reset pins listed as synchronized.
   * - placement, macros, grid, routing, antenna
     - Passed
     - 0 router violations, no open or short, 2.78 m of signal wire on
       Metal2 to Metal5.
   * - drc, lvs
     - Passed
     - 0 markers with the kit's deck, the SRAMs as black boxes and density
       not checked. LVS matched every pin and port.
   * - power, ir
     - Passed
     - 68.5 mW on the workload at the typical corner (33.9 mW in the
       clock network). Static drop 0.134% (1.61 mV) at the 160 feed
       points of each rail.
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - Passed
     - Clock-pin slew 60 ps at typical, port skew 0.133 ns in ``func`` and
       0.222 ns in ``shift``, 11 exceptions.
   * - slack
     - Passed
     - Setup +0.094 ns and hold +0.218 ns at slow, hold +0.059 ns at fast, in
       both modes.
   * - electrical
     - Passed
     - No pin over its slew, capacitance or fanout limit. The ECO upsized
       13 SRAM input drivers and buffered seven SRAM outputs for this.
   * - record
     - Written
     - ``runs/signoff.csv`` holds the run's figures.

The project's own checks ran on the same routed database, with the
sign-off run's extracted parasitics where they time:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Check
     - Result
     - Figures and notes
   * - ``make clock-check``
     - Passed
     - In both modes at every corner. At slow, ``clk_core`` mean 2.290 ns,
       latest flop 2.387 ns, SRAM clock pins 1.958 to 1.974 ns, skew
       0.429 ns, spread of the three means 0.159 ns, worst clock edge
       0.220 ns against 0.5. Skew 0.285 ns at typical and 0.203 ns at
       fast.
   * - ``make hold-report``
     - Passed
     - 1,252 hold buffers, 2.11% of the cell area, in both modes at every
       corner. At the fast corner the worst SRAM input has 0.043 ns
       (``u_notch_state``) and the worst chain 0.038 ns.
   * - ``make scan-sim``
     - Passed
     - Flush and random patterns through all 16 chains of the final
       netlist.
   * - ``make check-floorplan-final``
     - Passed
     - Outline 4:1, macros, halos, pins and chains.
   * - ``make gds-topmetal2``, ``make power-sources``
     - Passed
     - No shape on TopMetal2, and the feed points match the grid.
   * - ``scripts/four_state_sim.sh``
     - Passed
     - On the frozen RTL, 6,650 cycles without an unknown control output.

Each of these checks was also seen to fail on a bad input by its
``-fault`` target. ``make views`` wrote the hand-off views of r10: the
abstract LEF, Liberty for each mode and corner, SPEF for each corner, the
netlist, the resolved SDC of each mode and the GDS.

These weaknesses are known:

* The reset value of ``NOTCH_CONFIG`` was chosen on the testbench's own
  stimulus, and the 3-DH3 window of ``workload`` has little margin
  against the acquisition setting.
* Three mutants survive, and by reasoning none of them can be seen at the
  ports. They are the read request of a refused AHB read in ``rx_host``,
  the read flag of the payload SRAM wrapper stuck at 1, and the notch
  bank's count of armed samples without its reset.
* The SRAM clock lead set at placement grows by up to 0.1 ns after
  routing, and the flop arrivals spread further. The ECO resets both on
  the extracted parasitics, and the routed skew at slow is 0.429 ns
  against 0.5, which leaves little room.
* The ECO's own extraction reads the slow setup 0.1 to 0.2 ns worse than
  sign-off's (run r09: -0.13 against +0.107 ns on the same endpoint; run
  r10: -0.02 against +0.094 ns), so its repair can stop short of what
  sign-off would accept, or run past it.
* The setup margin at sign-off has been under 0.2 ns in every routed
  run. The worst endpoint was in the notch coefficient add up to run r09,
  and in run r10 it is the clock gating check of ``clock_gate_80``.

The README lists what is closed and what is open, and which commit its
figures come from.
