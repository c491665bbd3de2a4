===============================
Cividale-RXBB integration notes
===============================

Cividale-RXBB is delivered as one flat hard block, ``rxbb``, in IHP SG13G2.
It is a 4:1 rectangle whose long north and south edges face its two
neighbours, the host fabric and link controller in the north and the ADC in
the south. The outline is fixed at RTL freeze. The planning core is about
2,830 by 708 um. The synthesis is larger, and the die at freeze is
3,190.56 by 797.58 um, which the floorplan holds from run r09 on. The
ports and registers are specified in *Cividale-RXBB interface*, and the
design in *Cividale-RXBB receive baseband*.

Every figure below names the run that made it. These notes describe
release 1.0.1, whose layout and views run r16 built from an empty build
folder on four threads. Its LEF and six Liberty views are the ones
committed under ``views/``. Release 1.0.1 mends two defects of release 1.0
in the RTL (commit 4bbdfda). A register write that was answered OKAY while
a two-cycle core reset started could be applied after that reset, and is
now dropped when ``rst_core_n`` is seen low at the end of its data phase.
``SAMPLE_BUSY_MAX`` could not be cleared after a window whose end fell 11
cycles after a sample strobe, and the notch bank's busy figure is now
counted only in the cycle after an edge of the notch clock, which adds one
flip-flop. The flow is that of release 1.0, except that its timing ECO
also buffers the far sinks of a cell output that the extraction takes over
its capacitance limit. In run r16 that is one buffer
(``eco1_load_buffer0``) on the ``scan_out[3]`` net of the last flop of
chain 3. Figures of runs r10 to r12, which built release 1.0, are given
only where they are history, and are named with their run.

Release 1.1 (the notch start between bins, built as a functional ECO on
the layout of release 1.0) would keep the ports, pins, pin order and
outline and add ``PEAKS`` [31:20] and ``NOTCH_CONFIG`` bit 22
(*Cividale-RXBB interface*, section Release 1.1 register changes). It is
deferred. Its scripts stay in ``eco/fine_start`` and run at commit
2451b82, outside ``make signoff`` and CI, and no layout or views of it
exist.


Outline and pins
================

The LEF of run r16 gives a block of 3,190.56 by 797.58 um (2.5447 mm2)
with 171 signal pins, 114 inputs and 57 outputs, and the two supply pins.
Apart from its title line it equals the LEF of release 1.0 (run r12), so
no pin has moved.
Every signal pin is one shape at the die edge. Pins on Metal2 and Metal3
are 0.20 by 0.72 um, and the three functional clock pins on Metal4 are
0.60 by 2.00 um. A position is the centre of the pin, along the edge, in
um from the south-west corner of the die (x on the north and south edges,
y on the west edge).

The pin placer put the bits of the scan and AHB buses in the string order
of their names (0, 10 to 19, 1, 20 to 29, and so on), not in the order of
their numbers, and interleaved the ADC bits. Where the table gives a range,
the bits sit on consecutive tracks at the stated pitch in the order
listed, so your routes to those buses must cross over.

.. list-table:: Signal pins (LEF of run r16, read back by ``make views-readback``)
   :header-rows: 1
   :widths: 30 10 9 9 42

   * - Pin
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``scan_clk``
     - input
     - west
     - Metal3
     - 398.16
   * - ``test_mode``
     - input
     - west
     - Metal3
     - 399.00
   * - ``scan_en``
     - input
     - west
     - Metal3
     - 399.84
   * - ``scan_in[15:0]``
     - input
     - west
     - Metal3
     - 600.60 to 613.20, pitch 0.84, bits 9 to 1, 15 to 10, 0
   * - ``scan_out[15:0]``
     - output
     - west
     - Metal3
     - 614.04 to 626.64, pitch 0.84, bits 9 to 1, 15 to 10, 0
   * - ``clk_adc``
     - input
     - south
     - Metal4
     - 1578.24
   * - ``adc_i[11:0]``, ``adc_q[11:0]``, ``rst_adc_n``
     - input
     - south
     - Metal2
     - 1587.84 to 1610.88, pitch 0.96, in the order of the next table
   * - ``clk_core``
     - input
     - north
     - Metal4
     - 1741.44
   * - ``hclk``
     - input
     - north
     - Metal4
     - 1746.24
   * - ``haddr[11:1]``
     - input
     - north
     - Metal2
     - 1752.00 to 1761.60, pitch 0.96, bits 10, 11, 1 to 9
   * - ``hrdata[31:0]``
     - output
     - north
     - Metal2
     - 1762.56 to 1792.32, pitch 0.96, bits 0, 10 to 19, 1, 20 to 29,
       2, 30, 31, 3 to 9
   * - ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``
     - in, out, in, out, in
     - north
     - Metal2
     - 1793.28 to 1797.12, pitch 0.96, in that order
   * - ``hsize[2:0]``
     - input
     - north
     - Metal2
     - 1798.08 to 1800.00, pitch 0.96, bits 0 to 2
   * - ``htrans[1]``
     - input
     - north
     - Metal2
     - 1800.96
   * - ``hwdata[31:0]``
     - input
     - north
     - Metal2
     - 1801.92 to 1831.68, pitch 0.96, bits 0, 10 to 19, 1, 20 to 29,
       2, 30, 31, 3 to 9
   * - ``hwrite``
     - input
     - north
     - Metal2
     - 1832.64
   * - ``haddr[0]``
     - input
     - north
     - Metal2
     - 1833.60
   * - ``htrans[0]``
     - input
     - north
     - Metal2
     - 2427.84
   * - ``lc_channel[6:1]``
     - input
     - north
     - Metal2
     - 2428.80 to 2433.60, pitch 0.96, bits 1 to 6
   * - ``lc_payload_mod[1:0]``
     - input
     - north
     - Metal2
     - 2434.56 to 2435.52, pitch 0.96, bits 0 to 1
   * - ``lc_payload_mod_valid``, ``lc_rx_start``, ``lc_rx_stop``
     - input
     - north
     - Metal2
     - 2436.48 to 2438.40, pitch 0.96, in that order
   * - ``lc_sym_data[2:0]``
     - output
     - north
     - Metal2
     - 2439.36 to 2441.28, pitch 0.96, bits 0 to 2
   * - ``lc_sym_kind[1:0]``
     - output
     - north
     - Metal2
     - 2442.24 to 2443.20, pitch 0.96, bits 0 to 1
   * - ``lc_sym_ready``, ``lc_sym_valid``, ``lc_sync_found``
     - in, out, out
     - north
     - Metal2
     - 2444.16 to 2446.08, pitch 0.96, in that order
   * - ``rst_core_n``
     - input
     - north
     - Metal2
     - 2447.04
   * - ``lc_channel[0]``
     - input
     - north
     - Metal2
     - 2448.00

The ADC pins share 25 tracks of the south gap with ``rst_adc_n``. From west
to east, at 0.96 um pitch from x = 1587.84 um:

.. list-table:: South-edge track order (LEF of run r16)
   :header-rows: 1
   :widths: 20 80

   * - Tracks
     - Pins, west to east
   * - 1 to 9
     - ``adc_q[11]``, ``adc_q[0]``, ``adc_q[6]``, ``adc_i[5]``,
       ``adc_q[1]``, ``adc_i[2]``, ``adc_i[6]``, ``adc_i[11]``,
       ``adc_q[4]``
   * - 10
     - ``rst_adc_n`` (1596.48)
   * - 11 to 25
     - ``adc_q[5]``, ``adc_q[10]``, ``adc_i[3]``, ``adc_q[7]``,
       ``adc_i[10]``, ``adc_i[4]``, ``adc_i[9]``, ``adc_i[8]``,
       ``adc_q[8]``, ``adc_i[1]``, ``adc_i[7]``, ``adc_q[3]``,
       ``adc_q[9]``, ``adc_q[2]``, ``adc_i[0]`` (1610.88)

In all, 35 pins are on the west edge, 26 on the south edge and 110 on the
north edge. The block does not read ``htrans[0]``, because ``htrans[1]``
alone tells a transfer from none, but the pin must be driven like any
other input.

The abstract obstructs Metal1 to TopMetal1 from x = 0 to 3,180.48 um over
the full height. The east 10.08 um of the die is not obstructed. A read of
the GDS of run r16 with KLayout's Python module (every layer, clipped to
x = 3,180.48 to 3,190.56 um) found no metal there, only NWell and pSD of
the last cell rows, which end at x = 3,180.72 um, and the boundary layer.
Nothing of the block is on TopMetal2.


Supplies and power grid
=======================

The block has one supply pair, VDD and VSS, on vertical TopMetal1 straps,
which are its supply pins. Each net has 40 straps, 3 um wide, at 80 um
pitch, from y = 11.12 um to about 786.5 um. The SRAM array supply
(``VDDARRAY!``) is tied to VDD inside the block. Nothing in the block is
drawn on TopMetal2, so the chip can route its own TopMetal2 grid over the
whole block.

The block's IR analysis assumes that your TopMetal2 straps cross it east to
west every 100 um, alternating VDD and VSS, with vias down to every
TopMetal1 strap of the same net at each crossing. The block keeps its static
drop within 2% of the supply on each rail, counted from those crossings
(0.109%, 1.30 mV, on VSS and 0.100%, 1.20 mV, on VDD in the sign-off of
run r16). Your own drop down to the
crossings adds to it and must fit the chip's share of the supply budget.
Where your TopMetal2 lines are wider than 5 um and run side by side for
over 50 um, they must keep 5 um apart (the kit's rule TM2.bR). This holds
for power straps and rings as well.

The sign-off power check of run r16 gives 68.1 mW at the typical corner in
``func``, from the activity of the testbench run ``workload``. That run
receives six windows back to back (DH1, 2-DH1, 3-DH1, DH3, 2-DH3 and
3-DH3) with up to three interferers and carrier offsets up to 30 kHz, at
the full clock rates, over 3.11 ms of simulated time.

.. list-table:: Power at the typical corner (sign-off power check, run r16)
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Power (mW)
   * - Total
     - 68.1
   * - Clock network
     - 33.4
   * - Registers
     - 26.3
   * - Combinational logic
     - 7.7
   * - SRAMs
     - 0.72
   * - Leakage
     - 0.015

The activity comes from a simulation without cell delays, so glitch power
is left out. Use the total as the block's average while it receives, not
as a peak.


Clocks
======

The three functional clocks must arrive edge-aligned within 0.15 ns at the
block's pins, because every crossing between them is timed as a
single-cycle path. The port budgets count from the mean arrival of each
clock at the block's registers, so when you time a neighbour against the
block, use that mean insertion as the block's clock latency.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 12

   * - Clock
     - Frequency
     - Pin
     - Insertion limit
   * - ``clk_core``
     - 144 MHz
     - North, x = 1741.44 um
     - 2.7 ns
   * - ``hclk``
     - 72 MHz
     - North, x = 1746.24 um
     - 2.7 ns
   * - ``clk_adc``
     - 24 MHz
     - South, x = 1578.24 um
     - 2.7 ns
   * - ``scan_clk``
     - 50 MHz
     - West, y = 398.16 um
     -

The latency to use is the mean insertion of the next table. The project's
clock check (``make clock-check``, run r16) measures it from the clock
pin to every flip-flop of the tree, with the sign-off parasitics. The
sign-off command's own means, over every register of the tree, differ
from it by 5 ps or less.

.. list-table:: Clock insertion in ns (clock check, run r16)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Slow: mean (sign-off), earliest to latest
     - Typical: mean (sign-off), earliest to latest
     - Fast: mean (sign-off), earliest to latest
   * - ``clk_core``
     - 2.267 (2.268), 1.937 to 2.364
     - 1.442 (1.443), 1.218 to 1.503
     - 0.966 (0.967), 0.816 to 1.015
   * - ``hclk``
     - 2.373 (2.374), 2.365 to 2.381
     - 1.507 (1.508), 1.501 to 1.514
     - 1.040 (1.041), 1.035 to 1.047
   * - ``clk_adc``
     - 2.432 (2.433), 2.424 to 2.436
     - 1.544 (1.545), 1.534 to 1.549
     - 1.067 (1.068), 1.056 to 1.072
   * - ``scan_clk`` (shift)
     - 2.795 (2.799), 2.465 to 2.892
     - 1.791 (1.794), 1.567 to 1.852
     - 1.224 (1.227), 1.074 to 1.273

The ``clk_core`` earliest pins are the eight SRAM clock pins, which the
tree takes 0.32 to 0.33 ns ahead of the flip-flop mean at the slow corner.
The ``scan_clk`` row is measured to the ``clk_core`` tree, which holds
most registers. In shift the ``hclk`` and ``clk_adc`` trees follow at
2.909 and 2.976 ns at the slow corner.
The three functional means stay within 0.165 ns of each other at every
corner (0.165 slow, 0.102 typical, 0.101 fast), and every clock-tree pin
keeps its edge within 0.5 ns in both modes (0.226 ns at worst, at the slow
corner).

The Liberty views carry their own clock-tree paths (``min_clock_tree_path``
and ``max_clock_tree_path``), which come from the views' own extraction.
For ``clk_core`` at the slow corner the views of r16 give 1.766 to
2.262 ns for a rising edge, so they are not the mean above. Use the table when you balance the
chip's trees.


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

``rst_core_n`` and ``rst_adc_n`` have no budget against a clock, and
``test_mode`` and ``scan_en`` are static. The next section gives their
constraints.


Constraints
===========

The constraint set has one file per mode, ``constraints/func.sdc`` and
``constraints/shift.sdc``. Each file sources the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` sets a port budget
against the register nearest the mean clock arrival of the built tree.
Without a clock tree it counts from the clock edge at the pin.

The sign-off command of run r16 counts 11 exceptions, six in ``func`` and
five in ``shift``, every one with a reason and every one matching a path.
It counts 8 excepted endpoints, the same 4 for each of the two path
exceptions. The tables list each exception
with the reason that stands in the SDC comment above it, and the paths
that it matches on the layout of run r16. The pin counts come from an
OpenROAD session that read ``final.odb`` of run r16 with each SDC and
walked the netlist from each port through buffers and delay cells. The
path counts and slacks come from the same session at the slow corner,
with the sign-off parasitics of r16 and the cell Liberty that sign-off
reads. The endpoint counts of the clock pairs agree with the audit file of
the sign-off command (``timing/func/slow_1p08V_125C/audit.tsv``), and the
slacks with its own timing of the same paths. The ``shift`` figures were
not compared with its audit file. Other constraints that carry a written
reason without being exceptions follow each table.

Functional mode
---------------

.. list-table:: Exceptions in ``func.sdc``
   :header-rows: 1
   :widths: 26 38 36

   * - Constraint
     - Reason
     - What it matches (run r16 layout)
   * - Test pins: ``set_case_analysis 0`` on ``test_mode`` and, as a
       second exception, on ``scan_en``
     - Hold ``test_mode`` and ``scan_en`` low, as the chip does outside
       test, so the clock muxes pass the functional clocks, the reset
       synchronizers drive the resets and every flop takes its functional
       input.
     - ``test_mode`` drives the select of 5 muxes, the three clock muxes
       (``u_clock_mux_core.u_mux/S``) and the two reset bypass muxes.
       ``scan_en`` drives 7,133 scan enable pins (``SCE``) of the flops and
       clock gates through its tree of 1,308 buffers.
   * - Scan clock: ``set_case_analysis 0`` on ``scan_clk``
     - ``scan_clk`` is stopped in this mode, and the clock muxes select
       the functional clocks.
     - 3 pins, the scan inputs of the clock muxes
       (``u_clock_mux_core.u_mux/A1`` and the two others).
   * - Scan inputs: ``set_case_analysis 0`` on ``scan_in[*]``
     - ``scan_in`` reaches only the flops' scan inputs, which the scan
       enable deselects in this mode, so its value never matters here.
     - 16 ports. The two that were walked reach one ``SCD`` pin each,
       ``scan_in[0]`` that of ``spec0_write_data[1]`` and ``scan_in[15]``
       that of ``capture_q[0]``.
   * - Resets: ``set_max_delay -ignore_clock_latency -from`` ``rst_core_n``
       and ``rst_adc_n`` ``6.944``
     - Bound the wire from each reset pin by one core period without
       clock latency, because a single-cycle check against a clock has no
       meaning for a pin without a phase.
     - 4 endpoints, 8 paths with rise and fall: the D pin of
       ``u_reset_sync_core.stage1`` and ``u_reset_sync_adc.stage1``, and
       the A1 pin of each synchronizer's bypass mux. Worst slack +5.862 ns
       (``rst_core_n`` to ``u_reset_sync_core.stage1``, slow).
   * - Resets: ``set_false_path -hold -from`` ``rst_core_n`` and
       ``rst_adc_n``
     - Cut hold from the reset pins, because a reset edge may come at any
       time and the synchronizer takes the metastability that follows.
     - The same 4 endpoints. No hold path from the reset pins remains.

The reset pins reach only the first flop of their two-flop synchronizer
and the data input of the test-mode bypass mux, which ``test_mode``
deselects in this mode. They also carry ``set_input_delay -clock clk_core
0.0``, which the max delay overrides, so the sign-off command notes them
as timed by the max delay alone. The max delay bounds only the wire inside
the block. In the Liberty views it appears as a setup arc against the
pin's clock (``rst_core_n`` against ``clk_core``, ``rst_adc_n`` against
``clk_adc``) with no hold arc. Treat your wires from the reset controller
as asynchronous and give them your own bound.

.. list-table:: Other constraints with a reason in ``func.sdc``
   :header-rows: 1
   :widths: 26 38 36

   * - Constraint
     - Reason
     - What it matches (run r16 layout, slow corner)
   * - Crossings: ``set_clock_uncertainty -from -to`` for the six pairs of
       functional clocks, setup 0.3584 to 1.4 ns, hold 0.20 ns
     - The three clocks reach the block edge-aligned within 0.15 ns, so
       that much is added to every inter-clock path, setup and hold, on
       top of the capture clock's own uncertainty. No path runs between
       ``hclk`` and ``clk_adc``, so those two pairs match nothing in this
       netlist.
     - ``hclk`` to ``clk_core``: 257 endpoints, worst setup +0.286 ns
       (``read_address[2]`` to ``register_read_data[19]``), worst hold
       +0.805 ns. ``clk_core`` to ``hclk``: 39 endpoints (the 32
       ``hrdata`` registers, ``hreadyout``, ``hresp``, ``read_request``,
       ``u_host.write_request`` and the three ``u_host.phase`` bits),
       setup +1.383 ns (from ``u_reset_sync_core.stage2`` to
       ``hrdata[12]``), hold +0.753 ns. ``clk_adc`` to ``clk_core``: 26
       endpoints (``adc_taken_*``, ``u_front_end.toggle_*``), setup
       +3.957 ns, hold +1.112 ns. ``clk_core`` to ``clk_adc``: 1 endpoint,
       the ``rst_adc_n`` port path into ``u_reset_sync_adc.stage1``, which
       the max delay overrides.
   * - Scan outputs: ``set_output_delay`` on ``scan_out[*]``, half of the
       chain's clock period (3.472 ns for chains 0 to 11 on ``clk_core``,
       6.944 ns for 12 to 14 on ``hclk``, 20.832 ns for 15 on
       ``clk_adc``)
     - ``scan_out`` shows its chain's last flop in this mode and is
       sampled only in shift. Each is given half of its chain's clock
       period outside, like a slow observation pin, so that every output
       is constrained.
     - 16 outputs. Worst setup +0.867 ns at ``scan_out[11]`` (from
       ``u_notch_bank.state_valid[17]``), worst hold +0.867 ns at
       ``scan_out[3]`` (from ``spec0_write``, through
       ``eco1_load_buffer0``).

Shift mode
----------

.. list-table:: Exceptions in ``shift.sdc``
   :header-rows: 1
   :widths: 26 38 36

   * - Constraint
     - Reason
     - What it matches (run r16 layout)
   * - Test pins: ``set_case_analysis 1`` on ``test_mode`` and, as a
       second exception, on ``scan_en``
     - Hold ``test_mode`` and ``scan_en`` high, as the tester does in
       shift, so the clock muxes pass ``scan_clk``, the clock gates stay
       open and every flop takes its scan input.
     - The same 5 mux selects and 7,133 ``SCE`` pins as in ``func``.
   * - Functional clocks: ``set_case_analysis 0`` on ``clk_core``,
       ``hclk`` and ``clk_adc``
     - Tie the functional clock pins low, because the tester stops those
       clocks while the chains shift.
     - 3 pins, the functional inputs of the clock muxes
       (``u_clock_mux_core.u_mux/A0`` and the two others).
   * - Resets: ``set_case_analysis 1`` on ``rst_core_n``, ``rst_adc_n``
       and ``hresetn``
     - Hold the three resets high. ``test_mode`` bypasses the core and
       ADC synchronizers, so a low pin would clear those flops while they
       shift, and ``hresetn`` acts only in the D logic, which the scan
       enable deselects.
     - ``rst_core_n`` and ``rst_adc_n``: 2 pins each, the synchronizer's
       first D pin and the bypass mux input. ``hresetn``: 81 cell inputs
       in the host logic.
   * - Functional inputs: ``set_case_analysis 0`` on the 89 ADC, link
       controller and AHB inputs other than ``hresetn``
     - They reach only the flops' functional inputs, which the scan enable
       deselects, so their values never matter while the chains shift.
     - 89 ports. Each ADC bit drives one capture flop D pin (``adc_i[0]``
       to ``u_adc_capture.pin_i[0]``), ``lc_rx_start`` drives
       ``u_window.start_seen``, and ``hwdata[0]`` and ``haddr[0]`` each
       drive one gate of the host logic. The other ports were not walked.

.. list-table:: Other constraints with a reason in ``shift.sdc``
   :header-rows: 1
   :widths: 26 38 36

   * - Constraint
     - Reason
     - What it matches (run r16 layout, slow corner)
   * - Functional outputs: ``set_output_delay`` 8.0 / 0.0 ns on the
       ``lc_*`` and ``h*`` outputs
     - They toggle while the chains shift and take the scan output budget,
       so that every output is constrained.
     - 41 outputs. Worst setup +9.613 ns at ``hrdata[7]``, worst hold
       +0.413 ns at ``lc_sym_data[1]``.
   * - Scan ports: ``set_input_delay`` 8.0 / 1.0 ns on ``scan_in``,
       ``set_output_delay`` 8.0 / 0.0 ns on ``scan_out``
     - The tester side takes 8.0 ns of the 20 ns period at each end,
       counted from the mean clock arrival.
     - 16 chains from ``scan_in[n]`` to ``scan_out[n]``.

Both files also set the 0.5 ns limit on every clock-tree edge
(``set_max_transition -clock_path``), the 5% early and late derates and
the port drive and load. None of these is an exception.


Views
=====

``make views`` builds the views below from the final routed database, all
in ``build/flow/views``. Each Liberty view is written in an OpenROAD
session that loads its corner alone, so a fast view never carries slow
delays. The views of run r16 are the current ones, and the LEF and
Liberty files are committed under ``views/``. The sign-off command's
``rebuilt`` check found the committed files equal to the ones that r16
built.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - Corners and modes
   * - GDS (``rxbb.gds``)
     - Full layout with the six kit SRAMs as references, nothing on
       TopMetal2
     -
   * - LEF (``rxbb.lef``)
     - Outline, pins, obstructions on Metal1 to TopMetal1
     -
   * - Liberty (``rxbb_<mode>_<corner>.lib``)
     - Timing model of the block, cell ``rxbb``
     - Slow, typical and fast, each for ``func`` and ``shift``
   * - Netlist (``rxbb.v``)
     - Verilog netlist with scan chains inserted, without supply ports
     -
   * - SPEF (``rxbb_<corner>.spef``)
     - Extracted parasitics
     - Slow (max RC), typical, fast (min RC)
   * - SDC (``rxbb_<mode>.sdc``)
     - The block's constraints as the timer holds them at the slow corner
     - ``func`` and ``shift``

The SRAM timing in every view comes from the kit's Liberty for each corner.
The resolved SDC names an internal register pin as the reference of every
port budget (``-reference_pin``), so it reads only against the block's own
netlist. At the chip level, read the port budgets from the table above and
add the clock latency from the section Clocks.

Timing views by mode and corner
-------------------------------

Each Liberty view is written from the SDC of its mode without the port
drivers, with the clocks propagated and their source latency at zero,
because the model includes the insertion. The corners are the kit's.

.. list-table::
   :header-rows: 1
   :widths: 16 24 18 22 20

   * - Liberty view
     - Corner
     - Constraints assumed
     - Sign-off setup / hold (run r16)
     - Views' own report (run r16)
   * - ``rxbb_func_slow``
     - 1.08 V, 125 C
     - ``func.sdc``
     - +0.136 / +0.264 ns
     - -0.19 / +0.21 ns
   * - ``rxbb_func_typ``
     - 1.20 V, 25 C
     - ``func.sdc``
     - +1.807 / +0.154 ns
     - +1.79 / +0.11 ns
   * - ``rxbb_func_fast``
     - 1.32 V, -40 C
     - ``func.sdc``
     - +2.352 / +0.072 ns
     - +2.34 / +0.04 ns
   * - ``rxbb_shift_slow``
     - 1.08 V, 125 C
     - ``shift.sdc``
     - +9.007 / +0.264 ns
     - +9.00 / +0.21 ns
   * - ``rxbb_shift_typ``
     - 1.20 V, 25 C
     - ``shift.sdc``
     - +9.945 / +0.154 ns
     - +9.93 / +0.11 ns
   * - ``rxbb_shift_fast``
     - 1.32 V, -40 C
     - ``shift.sdc``
     - +10.459 / +0.072 ns
     - +10.47 / +0.04 ns

The sign-off figures are the worst slack of the whole block with the
sign-off command's extraction and 5% OCV. The views' own reports come from
the session that wrote each view. That session extracts with the kit's
nominal rules and scales only the capacitance for the slow and fast
corners, and it times with the kit's cell Liberty, which is not the
revision that sign-off reads (section Known weaknesses), so its figures
are not sign-off figures. At the slow corner in ``func`` it reads
-0.19 ns (total -0.39 ns) where sign-off reads +0.136 ns. The same
session also reports one pin over its fanout limit at every corner
(``place13621/X``, 9 against 8), because it counts the four antenna
diodes on that net as loads. The sign-off command does not, and finds 5.
The SRAM fast view is characterized at -55 C, the nearest to the cells'
-40 C.

A ``shift`` view times only the scan path (``scan_in`` to ``scan_out`` on
``scan_clk``) and the functional outputs, which toggle during shift. Its
functional inputs, ``test_mode`` and ``scan_en`` carry no arc, so use it
only with the shift settings of the section Resets and test pins. In the
``func`` views, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and
``htrans[0]`` carry no setup arc.

Read-back of the views
----------------------

``make views-readback`` reads the views as you would. It reads the LEF
after the kit's technology LEF in OpenROAD and reports the size, the pins
by direction, edge and layer, and the obstructions. For each Liberty view
it parses every statement of the cell, holds its pins to the LEF's, and
times a one-instance top (``rxbb_top``, with the block's port names) in
OpenROAD against the block's SDC for that mode. A missing file, a Liberty
statement that it does not know, a pin that the LEF and the Liberty do not
share, or a tool warning fails it. ``make views-readback-fault`` shows it
rejecting a Liberty view with an unknown ``when`` statement and a folder
without the LEF. The views are read from ``build/flow/views`` unless
``READBACK_VIEWS`` names another folder.

It ran in ``make signoff`` of run r16, on that run's views folder, and
passed. The LEF gave 3,190.56 by 797.58 um, 171 signal pins
(114 inputs, 57 outputs) on Metal2 (133), Metal3 (35) and Metal4 (3), 35
on the west edge, 26 on the south and 110 on the north, and VDD and VSS
with 40 TopMetal1 shapes each. Every Liberty view holds the same 171 pins
as the LEF, with the same directions.

.. list-table:: Read-back of the Liberty views of run r16
   :header-rows: 1
   :widths: 14 18 18 16 18 16

   * - View
     - Largest setup / hold constraint (ns)
     - Clock-tree path, rising (ns)
     - Latest output (ns after the clock edge at the top)
     - Worst setup at the top (ns)
     - Worst hold at the top (ns)
   * - ``func_slow``
     - 0.830 (``hresetn``) / 1.866 (``lc_payload_mod[0]``)
     - ``clk_core`` 1.766 to 2.262
     - 4.775 (``scan_out[11]``)
     - -1.512 (``scan_out[11]``)
     - -1.702 (``lc_payload_mod[0]``)
   * - ``func_typ``
     - 0.439 / 1.203, same pins
     - ``clk_core`` 1.119 to 1.457
     - 2.983 (``scan_out[11]``)
     - +0.280 (``scan_out[11]``)
     - -1.002 (``lc_payload_mod[0]``)
   * - ``func_fast``
     - 0.197 (``hresetn``) / 0.844 (``hwdata[30]``)
     - ``clk_core`` 0.758 to 0.997
     - 1.957 (``scan_out[14]``)
     - +1.318 (``scan_out[11]``)
     - -0.614 (``lc_channel[6]``)
   * - ``shift_slow``
     - -0.916 (``scan_in[9]``) / 2.448 (``scan_in[0]``)
     - ``scan_clk`` 2.378 to 2.954
     - 5.359 (``scan_out[11]``)
     - +6.041 (``scan_out[11]``)
     - -1.519 (``scan_in[0]``)
   * - ``shift_typ``
     - -0.658 / 1.583, same pins
     - ``scan_clk`` 1.511 to 1.895
     - 3.366 (``scan_out[11]``)
     - +8.034 (``scan_out[11]``)
     - -0.647 (``scan_in[0]``)
   * - ``shift_fast``
     - -0.509 / 1.102, same pins
     - ``scan_clk`` 1.035 to 1.334
     - 2.240 (``scan_out[14]``)
     - +9.160 (``scan_out[14]``)
     - -0.162 (``scan_in[0]``)

In ``func`` the views hold 91 setup arcs, 89 hold arcs (the reset pins have
none) and 57 clock-to-output arcs. In ``shift`` they hold 16 setup and 16
hold arcs, all on ``scan_in``, and 57 clock-to-output arcs from
``scan_clk``.

The negative slacks at the top come from the reference of the budgets,
not from the block. The top has no register, so ``at_mean_arrival`` falls back to the clock edge at the
block pin, and each budget is counted from that edge instead of from the
mean insertion. An input's hold slack is therefore lower, and an output's
setup slack is lower, by about the mean insertion of its clock. For
example, ``lc_payload_mod[0]`` at the slow corner reads -1.702 ns, and
counted from the ``clk_core`` mean of 2.268 ns it has about +0.57 ns.
``scan_out[11]`` reads -1.512 ns and would have about +0.76 ns, against
+0.867 ns in sign-off's timing of the routed database. These conversions were
worked out by hand and not timed. When you time the chip, add the latency
from the section Clocks to the neighbour's launch or capture clock, as the
budgets assume.

The Liberty ``area`` is 2,223,892 um2 in the views of run r16. That is
about the summed area of the placed instances, fillers, decaps and SRAMs
included (2,224,265 um2 in ``final.odb`` of r16), not the outline. Use the LEF size
(2,544,727 um2) for floorplanning. The Liberty lists VDD and VSS as plain
inputs without a function, while the netlist has no supply ports, so leave
them unconnected in a timing netlist.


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
synchronizers. The functional clocks must be stopped low during shift, and
``scan_clk`` low in functional operation. The functional outputs toggle
during shift.

.. list-table:: Test and reset pins by mode
   :header-rows: 1
   :widths: 24 18 18 40

   * - Pin
     - ``func``
     - ``shift``
     - Note
   * - ``test_mode``
     - 0
     - 1
     - Static, no timing arc
   * - ``scan_en``
     - 0
     - 1
     - Static, no timing arc
   * - ``scan_clk``
     - 0
     - 50 MHz
     - West edge
   * - ``clk_core``, ``hclk``, ``clk_adc``
     - running
     - 0
     -
   * - ``rst_core_n``, ``rst_adc_n``
     - any time
     - 1
     - Synchronized in ``func``, direct in ``shift``
   * - ``hresetn``
     - synchronous to ``hclk``
     - 1
     - AHB input budget


Scan chains
===========

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 11 hold the ``clk_core`` flip-flops, gated clocks included,
chains 12 to 14 the ``hclk`` flip-flops and chain 15 the ``clk_adc``
flip-flops. Each chain stays inside one functional domain and has no
lockup latch. In run r16 chains 0 to 11 hold 561 or 562 flip-flops, chains
12 to 14 hold 31 and chain 15 holds 52, 6,883 in all (hold report of
r16). The chain order is written by the
flow with the netlist. Capture with ``scan_clk`` is not signed off, so the
test-mode timing views cover shift only.

Every flip-flop is on a chain. The six SRAMs are the only registers
outside them, because their storage is inside the macros. The chain check
(``make check-floorplan-final``) and the scan shift simulation
(``make scan-sim``) name any flip-flop, plain or scan, that no chain
reaches. Clock gates are not flip-flops and are not counted.


Hold
====

The *Hold report of rxbb*, which ``make hold-report`` writes, gives at
each corner the worst hold slack of every pair of functional clocks, of
every SRAM in both modes and of every scan chain in ``shift``, and the hold
buffers' share of the standard-cell area. In run r16 the hold buffers
take 2.13% of the cell area (1,269 cells, 20,722 um2 of 971,983 um2) in
both modes at every corner, under the limit of 8%. At the fast corner the
worst pair of clocks is ``clk_core`` to ``hclk`` (+0.138 ns), the worst
SRAM is ``u_notch_state`` (+0.062 ns) and the worst chain is chain 11
(+0.037 ns). The report times with the kit's cell Liberty, which reads
hold up to 0.045 ns lower than sign-off's copy (section Known weaknesses),
so its figures lie below sign-off's +0.072 ns. The report of run r16 is
kept in the runs folder beside that of run r12 (release 1.0).


Formal proofs
=============

The split add of the notch bank reads a section's accumulator in the cycle
before it writes the sum back. ``make proof`` runs SymbiYosys on the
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

.. list-table:: ``make proof`` in run r16, RTL of commit 4bbdfda, wall time per proof
   :header-rows: 1
   :widths: 50 20 15 15

   * - Proof
     - Engine
     - Result
     - Time
   * - Split add, one multiplier
     - ABC PDR
     - Proved
     - 12 s
   * - Split add, two multipliers
     - ABC PDR
     - Proved
     - 11 s
   * - Split add, only the arm strobe spaced, one and two multipliers
     - ABC PDR
     - Proved
     - 14 s, 11 s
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
     - 3 s
   * - Detector arms only with a strobe
     - ABC PDR
     - Proved
     - 1 s

Three more proofs check the rules that the three surviving mutants of the
sign-off mutant check break, each on its own unit as built. In ``rx_host``,
``read_request`` is raised in the cycle after every accepted read address
phase, with that read's word address, and in no other cycle. The refusal is
decoded in the checker from the rules of *Cividale-RXBB interface*, section
AHB behaviour (size, alignment, address range, payload write and core
reset), and not taken from the RTL. In ``rx_sram_1p_256x32``, the read
register loads the macro word in the cycle after a read and holds its value
in every other cycle out of reset, and the macro is enabled only through
its functional port. The kit macro is replaced by a module with the same
pins whose output word is cut, so it is free in every cycle. In
``rx_notch_bank`` with one multiplier, the count of samples since arming is
0 in every cycle with the core reset asserted and in the cycle after it
ends, is cleared by an accepted arm, and otherwise goes up by one on each
sample strobe until it stops at 255. This proof runs on the whole bank
without a cut.

.. list-table:: ``make proof`` in run r16, RTL of commit 4bbdfda, wall time per proof
   :header-rows: 1
   :widths: 50 20 15 15

   * - Proof
     - Engine
     - Result
     - Time
   * - ``host_request``: a refused read raises no read request
     - ABC PDR
     - Proved
     - under 1 s
   * - ``payload_read``: read register loaded only after a read
     - ABC PDR
     - Proved
     - under 1 s
   * - ``notch_armed_count``: core reset clears the armed-sample count
     - ABC PDR
     - Proved
     - 1 s

Each of these proofs is seen to fail on its mutant. ``make proof-fault``
writes the mutant as a copy of the RTL file in ``build/formal/mutants``
with exactly the one line of the mutant changed, and ends each run in a
counterexample: ``~refused`` replaced by 1 in ``read_request`` (mutant 17),
the read flag stuck at 1 where it enables the load (mutant 30), and the
reset assignment of the count removed (mutant 100). The mutants stay listed
as survivors of the sign-off mutant check, because no run of the port-level
testbench can see them.

Two cover runs with Yices show that a split write that lands is reached
within 24 cycles and that two strobes exactly 18 cycles apart are reached
within 80. No proof rests on Yices. ``make proof-fault`` must end each of its runs in a
counterexample, and it does: the bank with strobes 15 cycles apart (one
multiplier) and 12 apart (two), the bank with an arm that needs no strobe,
a front-end claim of 19 cycles, a reversed arm rule and the three mutants
above. In the 15-cycle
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

Release 1.0.1 is the RTL of commit 4bbdfda. Run r16 built its layout from
an empty build folder on four threads. On the first layout the sign-off
command failed only the electrical check, on one flop output over its
capacitance limit, so the ECO stage was run again from the same detailed
route with the buffering of commit cd5106e, followed by the final layout,
the GDS and the views. ``make signoff SIGNOFF_FLAGS="--record -j 6"`` on
commit f29fd22 then gave SIGNOFF PASS on that layout (30 checks passed,
and frozen, levels, faults and record had nothing to judge). The run used
``--record``, which wrote ``runs/signoff.csv``. The sign-off command was
then run with ``--release`` on the same build at commit 09348e9 and gave
SIGNOFF PASS with the release bars (31 checks passed), matching all 17
recorded figures and the seven committed views. The table gives the result
by check.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and notes
   * - lock, design, bench, coverage, mutants, goals
     - Passed
     - All eleven testbench runs pass. ``FIGURE arm_cycles`` 1,152 (limit
       1,400), ``FIGURE sample_cycles`` 18 (limit 18). Lines 97.6%,
       branches 96.9%. Mutants 28 of 30 and 19 of 20, with the same three
       survivors as in release 1.0 (17, 30 and 100).
   * - gatesim
     - Passed
     - Every run on the synthesized and the final netlist, from three
       random starts and from all ones.
   * - size, structure
     - Passed
     - ``htrans[0]`` is allowed unread, with its reason.
   * - equiv, rtl
     - Passed
     - The final netlist equals the synthesized one in all 6,883
       registers. Against the RTL, 6,824 of 6,882 register next states
       are proved equal, and the other 58 compare points rest on 64
       random runs of 20,000 cycles without a difference, so the RTL
       comparison is not a full proof. Synthesis keeps every register and
       the coded state machines for this (run r07).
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
     - 0 markers with the kit's deck and its extra rules, the SRAMs as
       black boxes and density not checked. LVS matched every pin and
       port.
   * - power, ir
     - Passed
     - 68.1 mW on the workload at the typical corner (33.4 mW in the
       clock network). Static drop 0.109% (1.30 mV) at the 160 feed
       points of each rail.
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - Passed
     - Clock-pin slew 59 ps at typical, port skew 0.139 ns in ``func`` and
       0.183 ns in ``shift``, 11 exceptions with 8 excepted endpoints.
   * - slack
     - Passed
     - Setup +0.136 ns and hold +0.264 ns at slow, hold +0.072 ns at fast, in
       both modes.
   * - electrical
     - Passed
     - No pin over its slew, capacitance or fanout limit. The ECO upsized
       21 SRAM input drivers and buffered six SRAM outputs for this, and
       put ``eco1_load_buffer0`` in front of the ``scan_out[3]`` port
       buffer, which ``spec0_write`` drove with 0.350 pF against 0.300.
   * - rebuilt
     - Passed
     - The committed LEF and six Liberty views equal the ones that r16
       built.
   * - goals
     - Passed
     - ``die_area_um2`` 2,544,727 um2, inside 2,540,000 to 2,550,000.
   * - record
     - Written, then matched
     - The ``--record`` run wrote its 15 figures to ``runs/signoff.csv``,
       and the ``--release`` run on the same build matched all 17 items
       of the record.

The project's own checks ran in the same ``make signoff`` of run r16, on
the same routed database, with the sign-off run's extracted parasitics
where they time:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Check
     - Result
     - Figures and notes
   * - ``make clock-check``
     - Passed
     - In both modes at every corner. At slow, ``clk_core`` mean 2.267 ns,
       latest flop 2.364 ns, SRAM clock pins 1.937 to 1.948 ns, skew
       0.427 ns, spread of the three means 0.165 ns, worst clock edge
       0.226 ns against 0.5. Skew 0.285 ns at typical and 0.198 ns at
       fast.
   * - ``make hold-report``
     - Passed
     - 1,269 hold buffers, 2.13% of the cell area, in both modes at every
       corner. At the fast corner the worst SRAM input has 0.062 ns
       (``u_notch_state``) and the worst chain 0.037 ns (chain 11).
   * - ``make scan-sim``
     - Passed
     - Flush and random patterns through all 16 chains of the final
       netlist, the longest of 562 flops.
   * - ``make check-floorplan-final``
     - Passed
     - Outline 4:1, macros, halos, pins and chains, with 6,883 of 6,883
       flip-flops on the 16 chains.
   * - ``make gds-topmetal2``, ``make power-sources``
     - Passed
     - No shape on TopMetal2, and the 160 feed points of each rail match
       the grid.
   * - ``scripts/four_state_sim.sh``
     - Passed
     - On the RTL of commit 4bbdfda, 6,650 cycles without an unknown
       control output.
   * - ``make proof``
     - Passed
     - The split add, front-end spacing and detector arm proofs and the
       proofs of the three mutant rules (section Formal proofs).
   * - ``make views-readback``
     - Passed
     - The LEF and the six Liberty views that r16 built, read as in the
       section Read-back of the views.

Each of these checks except the floorplan and chain check was also seen
to fail on a bad input in the same run, by its ``-fault`` target or, for
the four-state simulation, by its own run with an unknown reset.
``make check-floorplan-fault`` is run by ``make ci`` on a placed database
and did not run in r16. ``make views`` wrote the hand-off views of r16:
the abstract LEF, Liberty for each mode and corner, SPEF for each corner,
the netlist, the resolved SDC of each mode and the GDS.


Known weaknesses
================

These weaknesses are known. The first group concerns the design, the
second the views and what you see at the chip level.

* The notches do not reach tones that lie between detector bins within
  the access code. On a held-out set of 48 packets the model and the RTL
  alike decode 18 (none with two or three interferers), and no
  ``NOTCH_CONFIG`` setting mends it (*Cividale-RXBB receive baseband*,
  section Held-out stimulus). ``make heldout`` on the RTL of release
  1.0.1, run in the build folder of run r16 outside ``make signoff``,
  gave the same result, with the RTL matching the model on all 48 packets.
  The reset value was chosen on the testbench's own stimulus, whose tones
  sit on bin centres.
* Three mutants survive, and by reasoning none of them can be seen at the
  ports. They are the read request of a refused AHB read in ``rx_host``,
  the read flag of the payload SRAM wrapper stuck at 1, and the notch
  bank's count of armed samples without its reset. The rule that each one
  breaks is proved on its unit by ``make proof``, and ``make proof-fault``
  sees each of those proofs fail on its mutant. The top-level testbench
  does not check these rules.
* The per-sample occupancy is 18 cycles against a limit of 18 (run r16),
  so the demodulator has no margin.
* The placed size is about 1.5 times the first estimate of 32,000 cells,
  so the die is 2.545 mm2 instead of about 2.0 mm2. The plan was
  corrected to about 50,000 placed cells after the first synthesis.
* The SRAM clock lead set at placement grows by up to 0.1 ns after
  routing, and the flop arrivals spread further. The ECO resets both on
  the extracted parasitics, and the routed skew at slow is 0.427 ns in
  run r16 against 0.5, which leaves little room. The lead is set at slow
  only and is 0.21 to 0.22 ns at typical and 0.14 to 0.15 ns at fast,
  where hold is worst.
* The flow repairs with the kit's cell Liberty (revision 0.1.4), and
  sign-off times with the flow platform's copy of the same library
  (revision 0.1.3), which gives 0.19 to 0.34 ns more setup slack at slow
  on the 20 worst endpoints of run r16 (0.10 to 0.31 ns in run r12). The
  extractions agree. On the layout of run r16 the kit's revision reads
  -0.193 ns of setup at slow (TNS -0.39 ns, on seven endpoints in the
  notch bank and the front end), where sign-off reads +0.136 ns. This is
  a larger miss than the -0.017 ns of release 1.0. The ECO repairs with
  the kit's revision, and its second round stopped at -0.068 ns on the
  worst endpoint before its reroute. If you time the block with the kit's
  revision, expect the miss. The cause and the figures are given in the
  section Kit Liberty revision below.
* The setup margin at sign-off has been under 0.2 ns in every routed
  run. The worst endpoint was in the notch coefficient add up to run r09
  and the clock gating check of ``clock_gate_80`` in runs r10 to r12. In
  run r16 it is ``third_high[22]`` of the notch bank's multiplier
  (``u_notch_bank.g_unit[0].u_multiplier``), at +0.136 ns.
* The views' own reports scale only the capacitance for the slow and fast
  corners, time with the kit's cell Liberty and are not sign-off figures.
  At slow in ``func`` they read -0.19 ns of setup in run r16 where
  sign-off reads +0.136 ns.
* The Liberty clock-tree paths (``clk_core`` 1.766 to 2.262 ns at slow in
  run r16) come from the views' own extraction and do not equal the mean
  insertion that the port budgets count from (2.268 ns). Use the section
  Clocks.
* The Liberty ``area`` is the placed instance area, not the outline, and
  the Liberty lists VDD and VSS as plain inputs while the netlist has no
  supply ports.
* The resolved SDC of each mode refers to internal register pins and
  cannot be read at a top that holds the block as a Liberty cell. The
  block's own SDC read at such a top counts every budget from the pin
  edge, so hold on inputs and setup on outputs read low by about the mean
  insertion (section Views).
* The scan and AHB bus bits are placed in the string order of their names,
  the ADC bits are interleaved, and ``haddr[0]``, ``htrans[0]`` and
  ``lc_channel[0]`` sit apart from the rest of their bus.
* The reset wires outside the block have no bound from the block.

Kit Liberty revision
--------------------

The two revisions of the cell Liberty differ only in the input pin
capacitance ranges. Revision 0.1.4 gives every input pin a rise and a fall
range around its nominal capacitance (at slow, a median of 9% on either
side and up to 65% above), where revision 0.1.3 repeats the nominal
value. Their delay and constraint tables agree within 0.5%. STA loads a late path with the top of each range and
an early path with the bottom.

On the layout and sign-off extraction of run r12 (release 1.0), the kit's
revision read -0.017 ns of setup at slow (TNS -0.045 ns) on the enables of
``clock_gate_81_clone1``, ``clock_gate_81_clone2`` and ``clock_gate_80``.
All three are launched by ``u_detector.u_peak.position[1]`` and share 14
cells up to ``place12390``. A gate enable is checked against the gate's
own clock pin, which sits on a detector tap, while the launching flop is
clocked behind ``clock_gate_85`` and two more buffers, 0.8 ns later. On
the worst path the ranges add 0.039 ns to the launch clock and 0.081 ns
to the enable logic, and take 0.029 ns off the gate clock, of which
clock reconvergence pessimism gives back 0.040 ns.

The ECO's repair times with the kit's revision, and in the second round of
r12 it took the worst setup from -0.039 ns (on ``clock_gate_81_clone1``) to
+0.002 ns with one pin swap. It stops at zero slack, and the reroute of
its own changes left -0.017 ns. It may only resize and swap pins, the
scan flops are kept out of it, and
``sg13g2_a221oi_1``, which drives the longest wire on the path with a
1.05 ns edge, has no larger size in the kit.

On the layout of run r16 the three sessions of ``make eco-correlation``
were run on the r16 build outside make, with their output outside the
build folder. The kit's
revision reads -0.193 ns of setup at slow on the ECO's extraction (TNS
-0.39 ns) on seven endpoints, none of them a gate enable. The worst is
``u_notch_bank.g_unit[0].u_multiplier.third_high[22]``, and the others are
two more bits of the same product, ``term_re[30]`` and two split-add
registers of the same unit, and ``fe_q[15]``. The platform revision gives
0.19 to 0.34 ns more setup slack at slow on the 20 worst endpoints, and
0.024 to 0.045 ns more hold slack at fast. The ECO's extraction and
sign-off's give the same slack on all 20. The second ECO round of r16
found 8 endpoints short with the kit's revision, could take the worst only
from -0.267 to -0.068 ns with two resizes and 19 pin swaps, and ended
with ``RSZ-0062`` (unable to repair all setup violations). The reroute
then left -0.193 ns. The worst gate enable of r16 is ``clock_gate_83``,
at +0.074 ns with the kit's revision.

.. list-table:: Setup slack at slow in ns, run r16, worst endpoints with the kit's revision
   :header-rows: 1

   * - Endpoint
     - Kit 0.1.4, ECO extraction
     - Platform 0.1.3, sign-off extraction
   * - ``u_notch_bank.g_unit[0].u_multiplier.third_high[22]``
     - -0.193
     - +0.136
   * - ``u_notch_bank.g_unit[0].u_multiplier.third_high[23]``
     - -0.058
     - +0.277
   * - ``u_notch_bank.g_unit[0].term_re[30]``
     - -0.056
     - +0.237
   * - ``fe_q[15]``
     - -0.033
     - +0.285
   * - ``u_notch_bank.g_unit[0].g_split_add.low_held_im[12]``
     - -0.025
     - +0.169
   * - ``u_notch_bank.g_unit[0].u_multiplier.third_high[24]``
     - -0.012
     - +0.324
   * - ``u_notch_bank.g_unit[0].g_split_add.high_held_re[13]``
     - -0.008
     - +0.189

The deferred release 1.1 ECO sources ``eco/fine_start/gate_enables.tcl``
after the ECO's repair. It walks the worst clock-gate enable path and upsizes one cell at
a time until every enable has 0.05 ns with the kit's revision, and it
leaves flops, clock gates and clock cells alone. On the r12 layout it
changes one cell, ``place12390``, from ``sg13g2_buf_4`` to
``sg13g2_buf_8``. The table gives three timings of it. The first is the
r12 layout on its sign-off extraction. The second is a copy with only the
resize, on the same extraction, which a resize leaves valid apart from
the cell's own pins. The third reruns the ECO's second round from the r12
``eco1.odb`` with the script sourced after the repair, so that the cell is
legalized and its nets rerouted (0 router violations, 0 antenna nets),
and times it on that round's own extraction.

.. list-table:: Slack in ns, kit revision 0.1.4 / platform revision 0.1.3
   :header-rows: 1

   * - Database
     - Worst gate enable, setup at slow
     - Worst setup at slow
     - Worst hold at fast
   * - r12 layout
     - -0.017 / +0.094
     - -0.017 / +0.094
     - 0.038 / 0.059
   * - r12 layout with the resize
     - +0.080 / +0.193
     - +0.002 / +0.174
     - 0.038 / 0.059
   * - Second ECO round with the script
     - +0.096 / +0.209
     - +0.002 / +0.174
     - 0.038 / 0.059

Hold was read in ``func`` and ``shift`` alike. The r12 ``clk_core`` skew
(0.429 ns at slow, 0.203 ns at fast) and every insertion that
``scripts/clock_tree_check.tcl`` reports are the same in all three,
because no clock net is touched. With the kit's revision the worst setup
at slow stays at +0.002 ns on
``u_notch_bank.g_unit[0].g_split_add.high_held_re[12]``, which is not a
gate enable and which the script leaves alone. Neither changed database
was run through sign-off, and the typical corner was not timed. The script
was not run on the layout of r16. Its enables already have more than
0.05 ns there, so by reasoning it would change nothing, and the misses of
r16 are on paths that it does not touch.

These were not checked here: the read-back covers the LEF and the Liberty
views only, and the netlist, SPEF, GDS and resolved SDC were not read back
at a chip-level top. Of the GDS of r16, only the unobstructed east strip
was inspected. No chip-level timing or IR analysis was run.

The README lists what is closed and what is open, and which commit its
figures come from.
