ECO pipeline on the unchanged layout
====================================

Run r13 took the release 1.1 ECO flow through every stage with empty
patches and a stand-in edit that only removes the filler cells, on a copy
of run r12's build. It was made with the first version of the ECO flow
(commits 7d19f6c to 09bf4e8) and answered one question: do the copy, its
synthesis, the reroute, the repair, the final stage and the views leave
release 1.0 as it is, and does the ECO's sign-off configuration judge the
result?

The copy regenerated its cases with no file different from release 1.0,
and its synthesized netlist was byte for byte release 1.0's. The route
stage rerouted nothing and reported 0 markers in 13.5 minutes. The repair
rounds, which now also run the gate-enable repair, changed one cell on a
clock-gate enable path (``place12390``, ``sg13g2_buf_4`` to ``buf_8``) and
added 7 shift hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow, kit Liberty (ns)
     - Setup at slow, sign-off's Liberty (ns)
     - Hold at fast, kit / sign-off's (ns)
   * - route (release 1.0 as routed)
     - -0.02 (TNS -0.05)
     - +0.09
     -
   * - after repair round 1
     - 0.00
     - +0.14
     -
   * - after repair round 2
     - 0.00 (TNS 0)
     - +0.17
     - +0.04 / +0.06

``signoff run signoff/rxbb_fine_start.toml -D build=build/fine_start -j 4``
took 83.5 minutes and ended in SIGNOFF FAIL with 30 checks passed. Only
two failed, both as expected: ``rebuilt`` (no views were committed under
``views/fine_start``) and ``record`` (``runs/signoff.csv`` had no row for
``rxbb_fine_start``). The frozen check gave cells_added 7, cells_removed
0, cells_resized 2, cells_moved 2 and nets_rerouted 42, with setup
+0.174 ns and hold +0.059 ns. The project's checks, run on the same layout
through the ``CHECKS_`` variables, all passed, with ``clk_core`` skew
0.429 ns at slow, as in release 1.0, and 6,882 of 6,882 flops on the 16
chains.

The run shows that the pipeline is neutral and that the gate-enable repair
meets setup at slow with the kit's Liberty on release 1.0's layout. It
says nothing about the real edit, whose new clock sinks were not in it.
