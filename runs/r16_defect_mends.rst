Release 1.0.1: the two RTL mends as a new run
=============================================

Run r16 lays out release 1.0.1, the RTL of commit 4bbdfda, which mends two
defects of release 1.0. The slave let a register write through when a
two-cycle core reset started just after the write's address phase, and
``SAMPLE_BUSY_MAX`` could not be cleared after a window whose end fell 11
cycles after a sample strobe, because the notch bank's clock stopped with
its ``busy_load`` high. Both mends change the RTL, so the block was built
again by the whole flow instead of an ECO on release 1.0's layout. The
release 1.1 ECO scripts, which work on that layout, stay in
``eco/fine_start`` and run at commit 2451b82.

.. image:: r16_routed.png

The flow ran from an empty build folder at four threads, the count that
the Makefile pins, with ``make gds views``. Synthesis gave one flop more
than release 1.0 (6,883), the copy of ``notch_clock_enable`` in the
register file.

.. list-table:: Flow stages of run r16, minutes
   :header-rows: 1

   * - Stage
     - Time
   * - ``synth`` to ``pdn``
     - 1.1
   * - ``place``
     - 4.5
   * - ``cts`` with the shift repair and the check
     - 6.5
   * - ``groute``
     - 8.4
   * - ``droute``
     - 33.4
   * - ``eco``, two rounds, with their extractions
     - 38 (first layout), 42 (rerun beside a sign-off run)
   * - ``final`` and ``gds``
     - 0.3
   * - ``views``, six sessions
     - 6 to 7

First layout and its electrical miss
------------------------------------

Global route ended with no overflow and -0.697 ns of ``clk_core`` setup at
slow on its estimate (TNS -46.7 ns), against -0.40 ns in run r10. The
detailed route left no violation. The ECO read -0.55 ns on ``droute.odb``
with the kit's cell Liberty and -0.39 ns with sign-off's copy, and its two
rounds took that to -0.19 and +0.13 ns.

The sign-off command on that layout (``make signoff
SIGNOFF_FLAGS="--record -j 6"``) failed one check:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 273 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst spec0_write$_DFF_PN0_/Q 350.6 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst spec0_write$_DFF_PN0_/Q 314.2 fF (at most 300)
   SIGNOFF FAIL rxbb (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

``spec0_write`` is the last flop of scan chain 3. It sits at x = 1,414 um
and drives the ``scan_out[3]`` port buffer at x = 16 um over 1,400 um of
wire. The routing stage repairs capacitance with a 30% margin on the
global-route estimate, which stayed under it, and the flow never resizes
a scan flop. The ECO (``flow/eco.tcl``) now reads the capacitance
violators on its extraction in each round and puts an ``sg13g2_buf_4``
beside the driver for its sinks over 200 um away. The ECO stage was rerun
from the same ``droute.odb``, and the final layout, GDS and views after it.
The first round buffered this one pin, and the second found none:

.. code-block:: text

   eco: spec0_write$_DFF_PN0_/Q drives 0.350 pF (limit 0.300), 1 sinks buffered by eco1_load_buffer0
   eco: 1 outputs over their capacitance limit buffered
   eco: 9 cells added, 10 removed, 66 resized, 0 moved
   eco: 189 nets to reroute

The first layout's sign-off ran its other checks to the end, and every one
passed, DRC with the kit's extra rules included. Its project checks were
stopped once the rerun layout was ready, and none of its figures is used.

.. list-table:: ECO timing in run r16, func, slow setup and fast hold, ns
   :header-rows: 1

   * - Database
     - Kit Liberty (repair)
     - Platform Liberty (as sign-off)
   * - ``droute.odb``
     - -0.55 (TNS -22.71), hold +0.04
     - -0.39 (TNS -7.94), hold +0.08
   * - ``eco1.odb``
     - -0.27 (TNS -0.61), hold +0.04
     - +0.07, hold +0.07
   * - ``eco.odb``
     - -0.19 (TNS -0.39), hold +0.04
     - +0.14, hold +0.07
   * - sign-off (``final.odb``)
     -
     - +0.136, hold +0.072


Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` on the rerun layout, with
the views of that layout committed first (commit f29fd22), gave SIGNOFF
PASS and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 245 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  drc          3 of 3 items passed, 2924 s
   PASS  mutants      2 of 2 items passed, 2301 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbb: 30 passed; not applicable: frozen, levels, faults, record

The DRC check ran the kit's extra rules too and found 0 markers. The bench
passed 11 of 11 runs on the RTL and on both netlists, with 14.6 s of
simulation. Coverage is 97.6% of lines and 96.9% of branches, and the
mutant check caught 28 of 30 and 19 of 20, with the survivors 17, 30 and
100 of release 1.0. Every project check in the same target passed:

.. code-block:: text

   signoff: clock-check passed
   signoff: hold-report passed
   signoff: scan-sim passed
   signoff: gds-topmetal2 passed
   signoff: ci-four-state passed
   signoff: proof passed
   signoff: views-readback passed

.. list-table:: Release 1.0 (r12) against release 1.0.1 (r16), sign-off figures
   :header-rows: 1

   * - Figure
     - r12
     - r16
   * - Setup, func, slow / typical / fast (ns)
     - +0.094 / +1.948 / +2.412
     - +0.136 / +1.807 / +2.352
   * - Setup, shift, slow (ns)
     - +8.828
     - +9.007
   * - Hold, both modes, slow / typical / fast (ns)
     - +0.218 / +0.130 / +0.059
     - +0.264 / +0.154 / +0.072
   * - Cells in the final layout, cell area
     - 54,651, 967,717 um2
     - 54,831, 971,983 um2
   * - Hold buffers
     - 2.11%
     - 2.13% (1,269 cells)
   * - ``clk_core`` skew, slow (clock check)
     - 0.429 ns
     - 0.427 ns
   * - Spread of the three mean insertions, slow
     - 0.159 ns
     - 0.165 ns
   * - Port skew, func / shift
     - 0.133 / 0.222 ns
     - 0.139 / 0.183 ns
   * - Power on the workload, typical
     - 68.5 mW
     - 68.1 mW
   * - Static IR drop
     - 0.134% (1.61 mV)
     - 0.109% (1.30 mV)
   * - Signal wire
     - 2.777 m
     - 2.778 m

The sign-off command was then run with the release bars on the same build,
at commit 09348e9, which holds the record just written (``signoff run
signoff/rxbb.toml --release -j 6 --out build/signoff_release``):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  drc          3 of 3 items passed, 712 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxbb: 31 passed; not applicable: frozen, levels, faults

``make heldout`` on the mended RTL gave HELDOUT PASS: the RTL matches the
model on all 48 held-out packets, and the model decodes 18 of them, as on
release 1.0. ``make ci`` passed from a fresh clone of commit b82261d with
an empty build folder and HOME in 586 s, beside the flow.

What was not run: the flow was not repeated from a fresh clone, so this
run does not show that the layout repeats bit for bit, as r12 did for
release 1.0. The ECO stage and the stages after it ran twice, the second
time beside the first layout's sign-off run, on a copy of the build
folder.

With the kit's Liberty revision 0.1.4 the layout misses setup at slow by
0.193 ns (TNS -0.39 ns) on seven endpoints, by ``make eco-correlation``,
against -0.017 ns on three clock-gate enables in run r12:

.. code-block:: text

   u_notch_bank.g_unit[0].u_multiplier.third_high[22]$_DFF_PN0_/D   -0.1934   0.1363   0.1363  +0.3297
   u_notch_bank.g_unit[0].u_multiplier.third_high[23]$_DFF_PN0_/D   -0.0582   0.2768   0.2768  +0.3350
   u_notch_bank.g_unit[0].term_re[30]$_DFF_PN0_/D                   -0.0561   0.2372   0.2372  +0.2933
   fe_q[15]$_DFF_PN0_/D                                             -0.0331   0.2852   0.2852  +0.3183

The columns are the ECO's view, sign-off's Liberty on the ECO's
extraction, sign-off's Liberty on sign-off's extraction, and the
difference. The ECO's repair sizes cells and swaps pins only, and its
second round ended with RSZ-0062 on these paths. Sign-off's revision
passes them all, so this stays a listed weakness.
