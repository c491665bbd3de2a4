ECO route of the draft edit
===========================

Run r14 took the first draft of the release 1.1 RTL (a start table on the
arming path, before the start registers of commit 6fabd85) through the
edit and into routing, on a copy of run r12's build.

The netlist difference proved 22,530 of 22,679 endpoints equal and found
149 changed and 115 new flops. The edit added 4,524 cells, removed 1,626
and touched 5,718 nets, and its netlist was proved equal to the patched
synthesis at 23,416 endpoints. The new cells were placed on the centroids
of their pins and legalized one at a time with every other cell locked:
the median cell moved 16 um from its centroid, the worst 209 um, and 1,804
moved more than 20 um.

The route stage failed. An incremental global route on the freshly read
database built no guides for the touched nets, and a full global route of
those nets after their wires were removed saw only their own demand
(14.7%) and ended with an overflow of 2,577. The detailed router went from
27,025 violations after its first pass to 13,494 after its second, and was
stopped.

.. code-block:: text

   [INFO GRT-0096] Final congestion report: ... Total overflow 2577
   Completing 80% with 18453 violations.

The placement estimate of the edit read -5.75 ns of setup at slow (TNS
-521.6 ns), from the start table through 24 stages of new cells. Both
faults point to the edit's placement: the new cells of a cone connect
mostly to each other, so a centroid of their pins puts them on top of one
another and legalization scatters them. Run r15 places them again and
repairs them before routing, on RTL whose start table feeds registers.
