.. ------------------------------------------------------------------------------
.. nilgai_rf-signoff-3.rst    Whole top sign-off of route-15
.. ------------------------------------------------------------------------------

=========================================================
nilgai_rf-signoff-3: whole top sign-off of route-15
=========================================================

1. Runs
=======

``signoff run signoff/nilgai_rf.toml -j 10 --record`` on the layout of
nilgai_rf-route-15 (flow commit 714502e, the layout built in
``build/nilgai_rf``), started at 15:06 with ``signoff/pending`` holding no
sign-off row. The slice's whole run rf_slice-signoff-5 had ended SIGNOFF
PASS on the same slice GDS before it started.

The run took its checks one layout tool at a time, as before: the
functional timing audit ran from 16:28 to 17:43, and the shift-mode audit
started at 17:43. Because the drop and the router's checker wait for the
audits in the whole run, a second run ``--only ir,routing,placement,levels,
goals`` on the same layout went beside it in a folder of its own (started
17:25).

2. Checks that ended
====================

Whole run (seconds from its start):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  rtl          6 of 6 items passed, 975 s
   PASS  bench        17 of 17 items passed, 1468 s
   PASS  coverage     3 of 3 items passed, 1517 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  crossings    10 of 10 items passed, 1804 s
   PASS  mutants      2 of 2 items passed, 1817 s
   PASS  lvs          7 of 7 items passed, 3440 s
   PASS  grid         7 of 7 items passed, 3902 s
   PASS  parasitics   3 of 3 items passed, 4883 s
   PASS  electrical   13 of 13 items passed, 4884 s
   PASS  slack        42 of 42 items passed, 4884 s
   PASS  corners      11 of 11 items passed, 4885 s
   PASS  macros       7 of 7 items passed, 4895 s
   PASS  drc          3 of 3 items passed, 5868 s
   PASS  power        5 of 5 items passed, 9444 s

The run beside it (seconds from 17:25):

.. code-block:: text

   ERROR placement    3 of 4 items passed, 304 s
         error legal: check_placement gave no verdict
   PASS  ir           2 of 2 items passed, 3440 s
   PASS  routing      6 of 6 items passed, 3998 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        1 of 4 items passed, 0 s

Its goals items fail only because a run without the bench measures no
bench figures; the whole run measures them. The legality step runs
OpenROAD's ``check_placement -verbose`` on the exported layout, which
stopped with ``vector::_M_range_check: __n (which is 533) >= this->size()
(which is 257)``. No row of the top has 257 sites (its 468 rows have 7 to
18,989). The cause has not been narrowed down yet. The layout
stages' own ``check_placement -verbose``, which stops the stage on any
violation, passed after each ECO round and in the final stage. The item
stands as a ``tool:`` row in ``signoff/pending``.

Slack by mode and corner is that of run nilgai_rf-route-15 (the same
layout): +14.4 ps setup at SS and +3.0 ps hold at FF in func, +219.0 and
+5.5 ps in shift. The drop is 1.30% on VDD (9.11 mV, busiest via 10.7 mA)
and 1.26% on VSS (8.80 mV) against the top's share of 1.4%, at 622 mW.
The mutants check passes; three mutants survive, as in runs
nilgai_rf-signoff-1 and -2: 15 (the core reset synchronizer's test-mode
bypass input stuck at 0), 99 (``!csr_ack_q`` stuck at 1 in the register
port's read data) and 100 (``refuse_banks`` stuck at 1 in the reallocation
range). No bench case kills them yet.

3. Not checked
==============

The shift-mode timing audit (and with it clocks, sdc, constrained and
exceptions in the whole run), the whole run's own drop, routing,
placement, levels and goals, the record and the verdict had not ended when
these figures were written (18:40); the audit had reached about 6,350 of its
port steps. ``runs/signoff.csv`` was therefore not renewed by this run.
No ``--release`` run was made.
