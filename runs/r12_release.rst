Release run
===========

Run r12 signs off release 1.0, commit cb82caa, on the RTL of commit
24b7225. It was started as a new user would start it, from a fresh clone
of that commit with an empty build folder and four threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--record --release -j 6"

.. image:: r12_routed.png

The flow ran from synthesis to the hand-off views without a stop in 2
hours 27 minutes. The sign-off command then refused the pair of flags at
once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make target went on to the project's checks, which read their
parasitics from the sign-off run, so it was stopped during the clock check
and nothing of it is used. Two sign-off runs followed on the same build,
side by side. ``make signoff SIGNOFF_FLAGS="--release -j 6"`` in the same
clone found every stage of the flow current, ran the sign-off command
with the release bars against the record of run r10, and then every
project check. ``signoff run signoff/rxbb.toml --record -j 6 -D
build=<the same build folder>``, from a second clone of the commit, wrote
the record, ``runs/signoff.csv``. No stage of the flow was rebuilt.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1162 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1886 s
           note: survivor 17 (all): rtl/rx_host.sv:130: '~refused' stuck at 1, in the logic of u_host.read_request
           note: survivor 30 (all): rtl/rx_sram_1p_256x32.sv:38: u_payload.read_issued stuck at 1
           note: survivor 100 (control): rtl/rx_notch_bank.sv:710: u_notch_bank.samples_armed is never reset
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxbb: 31 passed; not applicable: frozen, levels, faults

Every check passed with the release bars. The ``rebuilt`` check found the
committed LEF and the six Liberty views equal to the ones just built, the
``goals`` check judged ``die_area_um2`` at 2,544,727 um2 against 2,540,000
to 2,550,000, and the ``record`` check matched all 17 figures of run r10.
Unlike runs r10 and r11, the DRC check did not run the kit's extra rules,
which sign-off leaves out of a release of over 10,000 cells, so the check
took 19 minutes instead of 61 in run r11, and found 0 markers as before.
The ``--record`` run below ran them on the same build. ``frozen``,
``levels`` and ``faults`` had nothing to judge. The mutant check caught 28
of 30 and 19 of 20, with the same survivors as before. Their rules are
proved on the units by ``make proof``, which ran among the project's
checks below.

The ``--record`` run gave SIGNOFF PASS as well (30 passed; frozen,
levels, faults and record had nothing to judge, the last because it wrote
the record). Its DRC check ran the kit's extra rules too and found 0
markers in 63 minutes. The 15 figures that it wrote to ``runs/signoff.csv``
equal the committed ones of run r10, so the file is unchanged.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3794 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbb: 30 passed; not applicable: frozen, levels, faults, record

The layout is bit for bit that of run r10. ``place.odb`` and ``cts.odb``
have the same checksums, every log of global and detailed routing reads
the same, and ``final.def``, the netlist and all seven committed views
are equal byte for byte. The GDS differs in 2,346 bytes of 60.4 MB, its
date stamps. Every figure of the sign-off command equals r10's, as its
record check shows. The flow repeats exactly at four threads.

.. list-table:: Slack after sign-off's extraction, ns (r12, equal to r10)
   :header-rows: 1

   * - Mode
     - Corner
     - WNS setup
     - TNS setup
     - Worst hold
   * - func
     - slow
     - +0.094
     - 0
     - +0.218
   * - func
     - typical
     - +1.948
     - 0
     - +0.130
   * - func
     - fast
     - +2.412
     - 0
     - +0.059
   * - shift
     - slow
     - +8.828
     - 0
     - +0.218
   * - shift
     - typical
     - +9.881
     - 0
     - +0.130
   * - shift
     - fast
     - +10.477
     - 0
     - +0.059


ECO timing against sign-off
---------------------------

On the layout of run r10 the ECO's own timing read -0.02 ns of setup at
slow on ``eco.odb``, where sign-off read +0.094 ns on the same layout
(runs r09 and r10 showed the same gap). ``make eco-correlation`` times
the ECO's 20 worst endpoints three ways: as the ECO does (the kit's cell
Liberty, the ECO's extraction), with the flow platform's copy of the cell
Liberty that sign-off reads on the ECO's extraction, and with that copy
on sign-off's own extraction. The two extractions give the same slack to
0.1 ps at every endpoint. The whole gap is the cell Liberty. The kit in
``$PDK_ROOT`` holds revision 0.1.4 of the library, and sign-off reads the
flow platform's copy, revision 0.1.3.

.. code-block:: text

   eco-correlation: eco.odb at slow, kit Liberty revision 0.1.4, eco_slow.spef
   eco-correlation: eco.odb at slow, platform Liberty revision 0.1.3, eco_slow.spef
   eco-correlation: final.odb at slow, platform Liberty revision 0.1.3, slow_1p08V_125C.spef
   clock_gate_81_clone1/GATE                        -0.0172   0.0946   0.0946  +0.1118
   clock_gate_81_clone2/GATE                        -0.0164   0.0955   0.0955  +0.1119
   clock_gate_80/GATE                               -0.0114   0.0944   0.0944  +0.1058
   u_notch_bank.g_unit[0].g_split_add.high_held_re[12]$_DFF_PN0_/D
                                                     0.0017   0.2467   0.2467  +0.2450
   u_demod.u_cordic.y_negative$_DFF_PN0_/D           0.0169   0.3269   0.3269  +0.3100

Over the 20 endpoints, revision 0.1.3 gives 0.10 to 0.31 ns more setup
slack at slow, and 0.01 to 0.045 ns more hold slack at fast on the 20
worst hold endpoints. The repair of every stage stays on the kit's
revision, which is the slower one, so it keeps that margin against
sign-off. Every ECO timing step now times each database with both
libraries in sessions of their own, so the ECO sees the margin that
sign-off will judge:

.. list-table:: ECO timing in run r12, func, slow setup and fast hold, ns
   :header-rows: 1

   * - Database
     - Kit Liberty (repair)
     - Platform Liberty (as sign-off)
   * - ``droute.odb``
     - -0.32 (TNS -1.01), hold +0.01
     - -0.18 (TNS -0.21), hold +0.04
   * - ``eco1.odb``
     - -0.04 (TNS -0.12), hold +0.03
     - +0.07, hold +0.05
   * - ``eco.odb``
     - -0.02 (TNS -0.05), hold +0.04
     - +0.09, hold +0.06
   * - sign-off (``final.odb``)
     -
     - +0.094, hold +0.059

``make eco-correlation`` on the build of run r12 gave the same table to
0.1 ps as on that of run r10, and it failed as it should when pointed at
a folder without sign-off's SPEF ("slow_1p08V_125C.spef is missing").

The offset between the ECO's repair view and sign-off is therefore 0.11
ns at the worst endpoint, and its cause is the library revision. Between
the ECO's sign-off view and sign-off it is under 5 ps. In ``shift`` the
ECO reads +8.93 ns where sign-off reads +8.828 ns, because sign-off adds
its own scan port budgets, which the SDC does not hold. Against the kit's
revision the release layout misses setup at slow by 0.02 ns on three
clock-gate enables. That is listed as a weakness.


Project checks
--------------

Every project check passed in the same ``make signoff``, on the sign-off
run's extracted parasitics:

.. code-block:: text

   signoff: clock-check passed
   signoff: hold-report passed
   signoff: scan-sim passed
   signoff: proof passed
   signoff: proof-fault passed
   signoff: views-readback passed
   signoff: views-readback-fault passed
   SIGNOFF PASS rxbb: 31 passed; not applicable: frozen, levels, faults

The clock check gives the figures of r10 at every corner (at slow,
``clk_core`` mean 2.290 ns, latest flop 2.387 ns, SRAM pins 1.958 to
1.974 ns, skew 0.429 ns, spread 0.159 ns, worst clock edge 0.220 ns). The
hold report, kept as *Hold report of rxbb* (``r12_hold_report.txt`` in
this folder), gives 1,252 hold buffers, 2.11% of the cell area, in both
modes at every corner. The read-back found the LEF of 3,190.56 by 797.58
um with 171 signal pins and read and timed every Liberty view. The
power-source, floorplan, scan, TopMetal2 and four-state checks passed, and
each fault target rejected its bad input.


Run time
--------

Synthesis to the power grid took 2 minutes, placement 11.3, the tree with
its shift repair, check and trial-tree report 10.4, global route 12.3,
detailed route 44.4, the two ECO rounds with their timing sessions 51.4,
and the final layout, GDS and views 15.7. The sign-off command with
``--release`` took 33 minutes at ``-j 6`` and the project's checks 16, so
the flow and the release sign-off took about 3 hours 16 minutes, apart
from the refused first start of the command and the stop. The
``--record`` run took 63 minutes beside it.

Not checked in this run: the held-out set (``make heldout``), which is not
part of ``make signoff`` and ran on the RTL only, and the netlist, SPEF
and GDS views at a chip-level top.
