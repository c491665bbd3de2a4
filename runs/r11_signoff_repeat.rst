Sign-off repeated with the formal proofs
========================================

Run r11 is ``make signoff SIGNOFF_FLAGS="-j 6"`` on commit 279be0f, in the
build folder of run r10. The commit adds the SymbiYosys proofs of the
notch bank's split add to ``make signoff`` and ``make ci``, and changes no
input of the flow, so every stage from synthesis to the views was kept and
only the sign-off command and the project's checks ran. Without
``--record``, the command compared its figures with ``runs/signoff.csv``
from run r10.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2530 s
   PASS  drc          3 of 3 items passed, 3676 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxbb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: proof passed
   signoff: proof-fault passed

Every figure matched the record of r10, so the layout and its results are
those of run r10. Every project check passed, and so did the new
``proof`` and ``proof-fault`` targets: the bank proofs with one and two
multipliers, the front-end spacing and arm-rule proofs, and a
counterexample on each bad input. The sign-off command took 61 minutes at
``-j 6`` and the project's checks about 15 minutes.

The same three mutants survived as in r10 (17, 30 and 100).
