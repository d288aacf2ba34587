.. ------------------------------------------------------------------------------
.. nilgai_rf-place-6.rst    Top R0 paths: port budgets in synthesis, R1 compares
.. ------------------------------------------------------------------------------

==================================================================
nilgai_rf-place-6: port budgets in synthesis and the R0 compares
==================================================================

1. Cause
========

The top's synthesis had never read the port budgets. Its constraints source
the sign-off helper for the mean clock arrival, and synthesis may only read
files from folders that it is given. The helper's folder was passed for the
slice but not for the top, so every ``set_input_delay`` and
``set_output_delay`` line was skipped with a warning. The R0 logic behind the
request pins was then built for area, in 13 to 18 gates of slow complex
cells, and placement found it 152.6 ps short (run nilgai_rf-place-5).

Once synthesis read the budgets, its own estimate showed which R0 paths could
not gain the margin that the layout takes: the range check (a table lookup
followed by a compare) and the pairwise bank matches and bank hold behind
the bank one-hot.

2. Fix
======

- The top's synthesis reads ``constraints/nilgai_rf/synth.sdc``, which sources
  the functional constraints and builds the request inputs against budgets
  200 ps later. A synthesis log with a skipped constraint line now fails.
- RTL (commit 597f832): the bank hold and the pairwise bank matches moved from
  R0 into R1, where the plan puts conflicts. The arbiter registers the banks
  that map operations block and compares the registered one-hots itself,
  with the same outcome in every cycle. The range check compares the segment
  with all 32 limits at once and lets the warp select the result.
- SLVT cells for the top (commit after 597f832), used by synthesis where the
  R0 paths need them.

3. Results
==========

The runs below were made in scratch copies of the repository with the slice
views of its routed database. Figures are at SS. Placement uses ideal
clocks, and the tree and global route are the flow's own timing.

============================  =========  =========  =========  =========
Build                         Place WNS  Tree WNS   Groute     Stall at
                              (ps)       (ps)       WNS (ps)   groute
============================  =========  =========  =========  =========
Old RTL, budgets unread       -152.6     -303.1     -274.5     +55.3
Old RTL, budgets +120 ps      +18.3      (not run)  (not run)  (n/a)
New RTL, +150 ps              +31.6      (not run)  (not run)  (n/a)
New RTL, +200 ps (place-6)    +48.9      -65.8      -70.3      +16.3
New RTL, +200 ps, SLVT        +34.2      -10.6      -47.3      +26.5
New RTL, +260 ps, SLVT        +38.6      -27.5      -61.4      +28.6
============================  =========  =========  =========  =========

In place-6 the R0 range check meets with 48.9 ps, the bank one-hot with
65.8 ps, the group stall with 78.3 ps and the stall outputs (DR-8) with
93.8 ps. The grant broadcast meets with 207.1 ps. The placed WNS at SS is
therefore within 5% of the period.

After the tree the request paths lose about 106 ps to the derates. The
input budget counts from a reference register about 1.05 ns down the tree,
whose path takes the late derate, while the capturing register takes the
early one, and no common-path credit applies to a port. With SLVT the R0
paths reach -10.6 ps after the tree. At global route the worst paths are the
grants to slices 3 and 7 (-47.3 ps), the R0 bank one-hot (-44.0 ps) and the
write data into slices 3 and 7 (-36.7 ps). A margin of 260 ps asked more than
synthesis could reach and came out worse.

4. Not checked
==============

Only the make-built database is signed off. These scratch builds were judged
by the flow's timing and not routed.
