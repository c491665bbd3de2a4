Runs
====

Figures at the slow corner unless stated. Area is standard-cell area
after the stage. Overflow and DRC are blank until global and detailed
routing run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`r01_first_synthesis`
     - 4eae788
     - synthesis
     -
     -
     -
     -
     -
     - 50,413
     - 736,310
   * - :doc:`r02_place_trial_tree`
     - 4eae788
     - placement, trial tree
     - -0.907 placed, -1.100 tree
     - -140.1 placed
     - -0.595 (no repair)
     -
     -
     - 58,491 placed
     - 896,800 placed
   * - :doc:`r03_gated_repaired`
     - 4886b51 RTL, 666913e flow
     - placement, trial tree with repair
     - -0.802 placed, -1.833 tree
     - -26.0 placed, -147.2 tree
     - +0.108 slow, +0.033 fast
     -
     -
     - 48,833 placed, 54,047 tree
     - 814,827 placed, 985,510 tree
   * - :doc:`r04_rebuffer_chains`
     - 4886b51 RTL, 9d47215 flow and one uncommitted step
     - placement
     - -0.284 placed
     - -23.8 placed
     - -0.644 (no hold repair)
     -
     -
     - 48,666 placed
     - 814,107 placed
   * - :doc:`r05_placed_and_tree`
     - 0642c1e RTL, 51e0111 flow
     - placement, tree with repair
     - +0.031 placed, -0.229 tree
     - 0 placed, -15.7 tree
     - +0.053 slow, +0.040 fast
     -
     -
     - 49,740 placed, 53,626 tree
     - 827,158 placed, 952,237 tree
   * - :doc:`r05_routed_signoff`
     - 0642c1e RTL, 3a239f6 flow
     - routed, GDS, full sign-off
     - -0.367 sign-off (func slow)
     - -3.6 sign-off
     - -0.035 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 53,999
     - 956,499
   * - :doc:`r06_frozen_rtl`
     - 24b7225 RTL (freeze), 2e89f5d flow
     - routed with ECO, GDS, views, full sign-off
     - +0.024 placed, -0.037 tree, +0.162 sign-off
     - 0 sign-off
     - +0.079 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,628
     - 971,508
   * - :doc:`r07_kept_registers`
     - 24b7225 RTL, dcdf719 flow
     - ``make signoff``: routed with ECO, GDS, views, full sign-off, project checks
     - +0.04 placed, -0.038 tree, -0.013 sign-off
     - -0.013 sign-off
     - +0.061 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,707
     - 972,693
   * - :doc:`r08_two_round_eco`
     - 24b7225 RTL, ba2ac76 flow
     - ECO in two rounds on the r07 route, GDS, views, full sign-off, project checks
     - +0.015 sign-off
     - 0 sign-off
     - +0.063 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,713
     - 972,696
   * - :doc:`r09_frozen_outline`
     - 24b7225 RTL, 1b6d455 flow
     - ``make signoff`` from an empty build folder at the frozen outline: two-round ECO, GDS, views, full sign-off, project checks
     - -0.428 global route, +0.107 sign-off
     - 0 sign-off
     - +0.069 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,812
     - 980,594
   * - :doc:`r10_scan_clock_feed`
     - 24b7225 RTL, f4bd7f7 flow
     - ``make signoff`` from an empty build folder, restarted at the clock tree: scan clock feed, clock edge limit, full sign-off, project checks
     - -0.40 global route, +0.094 sign-off
     - 0 sign-off
     - +0.059 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,651
     - 967,717
   * - :doc:`r11_signoff_repeat`
     - 279be0f
     - sign-off and project checks repeated on the r10 layout, with the formal proofs
     - +0.094 sign-off
     - 0 sign-off
     - +0.059 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,651
     - 967,717
   * - :doc:`r12_release`
     - cb82caa
     - release 1.0: ``make signoff`` from a fresh clone and an empty build folder, then sign-off with ``--release`` and a ``--record`` run on that build; layout equal to r10
     - -0.40 global route, +0.094 sign-off
     - 0 sign-off
     - +0.059 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,651
     - 967,717
   * - :doc:`r13_eco_pipeline_unchanged`
     - 7d19f6c to 09bf4e8 (ECO flow), empty patches
     - release 1.1 ECO flow on the unchanged r12 layout, through views and sign-off (FAIL only on ``rebuilt`` and ``record``)
     - +0.174 sign-off (0.00 with the kit's Liberty)
     - 0 sign-off
     - +0.059 fast
     - 0
     - 0 (router)
     - 54,658
     -
   * - :doc:`r14_eco_draft_route`
     - draft RTL of the function, ECO flow of 00d6b0b
     - edit of the draft, then detailed route, stopped
     - -5.75 placement estimate
     - -521.6 placement estimate
     -
     - 2,577
     - 13,494 after the second router pass
     - 4,524 added, 1,626 removed
     -
   * - :doc:`r15_eco_placement`
     - 6fabd85 patches, ECO flow of 9011c8b
     - release 1.1 edit, placement repair and reroute (clean)
     - -0.03 placement estimate, -3.75 routed and extracted (-3.54 with sign-off's Liberty)
     - -0.04 placement estimate, -228.1 routed
     - -0.10 fast, routed, before hold repair
     - 0 (30 in the first try)
     - 0 (router), 0 antenna
     - 3,942 added, 978 removed
     -
   * - :doc:`r16_defect_mends`
     - 4bbdfda RTL, cd5106e flow
     - release 1.0.1: the whole flow from an empty build folder on the mended RTL, ECO stage rerun with the capacitance buffering, ``make signoff`` with ``--record``, then sign-off with ``--release``
     - -0.697 global route, +0.136 sign-off (first layout: electrical failed on one pin)
     - 0 sign-off
     - +0.072 fast (func and shift)
     - 0
     - 0 (router and DRC)
     - 54,831
     - 971,983
