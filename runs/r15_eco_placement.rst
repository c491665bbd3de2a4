ECO placement of release 1.1
============================

Run r15 took the release 1.1 patches of commit 6fabd85 (start registers
filled before arming) through the edit and the new placement stage, on a
copy of run r12's build, and judged each try at placement, on
``estimate_parasitics -placement`` at the slow corner in func. Release
1.0's own layout reads +0.01 ns on the same estimate.

The edit added 3,904 cells (208 flops and 5 clock gates with their leaf
buffers) and removed 978 (one flop, ``notch_config[22]``), and touched
5,180 nets. Its netlist was proved equal to the patched synthesis before
the database was written. The first try stopped in the edit, on a new
clock gate whose feed was a new leaf with no other gate to copy its levels
from; the edit now takes a gate of the same source.

.. list-table::
   :header-rows: 1

   * - Try
     - Before repair (ns)
     - After repair (ns)
     - After legalization (ns, TNS)
   * - Cells on their pins' centroids, legalized one at a time, nets of
       release 1.0 held (``dont_touch``)
     - -4.59
     - stopped: ``ODB-0372``, the resizer rewires a held net
     -
   * - The same without held nets
     - -4.59
     - -0.83, then -1.26 after the rebuffer chains were removed
     - -1.28 (-105.8)
   * - New cells placed again by the initial placer only
     - -5.24
     - -0.72
     - -1.56 (-81.7)
   * - New cells placed again by the global placer, density 0.85, every
       cell of release 1.0 held
     - -2.45
     - +0.01
     - -0.03 (-0.04)

The worst path of the first tries ran from the detector's divider and the
arming match through new cells of size 1 that legalization had put up to
243 um from their centroids (median 23.5 um, 2,014 cells over 20 um). The
centroid of a cell's pins is a poor place when most of those pins belong
to other new cells, and legalizing one cell at a time then scatters a
cone. The global placer spreads the new cells by density around the held
layout, so a cone stays together, and the repair then meets the estimate
with 38 buffers and 58 resized cells.

The global route of the 5,276 nets that the edit and its repair touched
ended with an overflow of 30 (7.5% demand) after 10 congestion
iterations, against 2,577 in run r14. The detailed router settled it in
eight passes, from 12,273 violations after the first to none after the
eighth, in about 35 minutes on four threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12273.
   [INFO DRT-0199]   Number of violations = 4790.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 0.
   route: antenna round 1 on 12 nets
   [ERROR DRT-0352] Input route guides are congested.

The stage then failed in its first antenna round: the diodes' incremental
global route left guides that the detailed router refused, and the stage
had not saved the routed database, so 49 minutes of routing were lost.
The route stage now saves the routed database before the antenna rounds
and gives the global route 100 congestion iterations. Started again at
twelve threads, the global route ended with no overflow in 1 minute 48
seconds, the detailed router reached no violation in eight passes (4,839
after the first), and three antenna rounds on 15, 2 and 1 nets left none.
The stage passed in 53 minutes:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          1121426         84860            7.57%             0 /  0 /  0
   route: 0 router violations, 0 nets break the antenna rules, routed 1

The extraction of the routed database (the ECO's timing session, the
first step of the repair stage) then gave figures far from the placement
estimate:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at slow, kit / sign-off's Liberty (ns)
     - TNS, kit / sign-off's (ns)
     - Worst hold, kit / sign-off's (ns)
   * - func
     - -3.75 / -3.54
     - -228.1 / -193.0
     - -0.10 / -0.04
   * - shift
     - +8.76 / +8.85
     - 0 / 0
     - -0.10 / -0.04

The worst paths run from the start table's index register through the
table into the start registers (``start_fraction[3]`` to
``start_re[35]``, -3.75 ns). On that path cells of size 1 drive up to
0.155 pF, about a millimetre of wire, and edges reach 1.9 ns, where the
placement estimate had short nets. The global route of the touched nets
does not see the wires of the nets it leaves in place, so their guides run
through full regions and the detailed router, which settled 4,839
violations, detoured around them. The next worst group is the recovery
check of flops behind the core reset tree (-0.66 ns), whose nets took the
reset pins of new flops. The repair stage, which only resizes and swaps
pins, cannot close this.

The repair stage's first round (after its shift step stopped once on
GRT-0116 while building the router's grid, which now allows congestion)
resized the worst drivers, which took the func estimate on the routed
extraction to -0.93 ns with hold +0.03 ns, and then rerouted the 457
nets that it changed with no router or antenna violation. Extracted again,
the round's result was worse than its start:

.. code-block:: text

   time: eco1 func kit: worst slack max -6.22 worst slack min 0.03 tns max -240.69
   time: eco1 func platform: worst slack max -6.08 worst slack min 0.06 tns max -220.43
   time: eco1 shift kit: worst slack max 6.44 worst slack min 0.03 tns max 0.00

Each reroute of the touched nets detours again for the same reason, so
the repair rounds do not converge while the reroute's global route is
blind to the wires that stay.

Next: a reroute whose global route sees the wires that stay (or ripping up
every net of the changed regions), buffering repair on the extracted
parasitics before the detailed route is final, a reset buffer of its own
for the new flops, and the table lookup split over two of the fourteen
free cycles before arming.

.. figure:: r15_eco_change.png

   Cells of the placement stage's database against release 1.0's layout:
   added in red, resized in blue, unchanged in grey (drawn by
   ``eco/fine_start/change_image.py`` from the two DEFs, fillers left
   out). The 3,942 added cells stay in a few compact groups.
