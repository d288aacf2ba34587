.. ------------------------------------------------------------------------------
.. rf_slice-signoff-1.rst    Whole slice sign-off on the routed layout
.. ------------------------------------------------------------------------------

=============================================
rf_slice-signoff-1: whole sign-off at a7fd09d
=============================================

1. Verdict
==========

``signoff run signoff/rf_slice.toml --record`` ran on the layout of commit
a7fd09d in 61 minutes with four cores, most of it in the DRC deck. Every
layout, timing and deck check passed. The run failed on the bench, coverage
and gate simulation, all through bench runs that also fail on the RTL::

    SIGNOFF FAIL rf_slice (not signed off): 23 passed; failed: bench,
      coverage, gatesim; open: mutants

2. Passed checks
================

The lines below are taken from the report.

::

    PASS  placement    4 of 4    12.42 um (at most 30) from a cell to a tap
    PASS  routing      6 of 6    0 of 16925 signal nets open, 0 violations, 0 nets above M6
    PASS  drc          3 of 3    ran 258 rules on 68 of 338 windows
    PASS  lvs          7 of 7
    PASS  slack        36 of 36  setup +21.0 ps, hold +8.4 ps
    PASS  clocks       10 of 10  port registers 38.4 ps from the mean at SS (at most 47.2)
    PASS  ir           2 of 2    VDD 0.66%, VSS 0.64% (at most 1)
    PASS  equiv, rtl, structure, crossings, electrical, sdc, constrained, exceptions, power

The table gives the slack of each mode and corner.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +21.0       +33.9
func    TT      +104.8      +17.4
func    FF      +147.2      +8.4
shift   SS      +76.9       +33.9
shift   TT      +211.0      +17.4
shift   FF      +288.8      +8.4
======  ======  ==========  =========

3. Misses
=========

The bench runs ``conflicts``, ``refused`` and ``realloc`` fail on the RTL of
the top at that run (arbitration off the rotating priority at cycle 1694, no
``alloc_error`` for a count of 127 at cycle 1549, five grower writes in a
grow). Coverage cannot run while a bench run fails, and gate simulation fails
on the same three runs. The final slice netlist failed ``realloc`` at cycle
2599 where the RTL failed at 2655, while the synthesized netlist passed it in
this run and failed it in the run before; the equivalence and RTL proofs of
the final netlist passed. Mutants stay open until the bench passes (25 of 30
caught). Each miss stands in ``signoff/pending``.

A later run of bench, coverage and gate simulation alone, on the RTL of
commit 1cd2f9b and the same layout, passed every bench run and coverage. Gate
simulation then failed only ``conflicts`` from the all-ones start, on the
synthesized and the final netlist alike (arbitration at cycle 1656), which
stays in ``signoff/pending``.

4. Not checked
==============

The DRC deck ran on a sample of windows. The macros are black boxes in DRC
and LVS, and their timing and power come from typical-only views.
