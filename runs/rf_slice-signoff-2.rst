.. ------------------------------------------------------------------------------
.. rf_slice-signoff-2.rst    Whole slice sign-off with the faulty macro runs
.. ------------------------------------------------------------------------------

========================================================
rf_slice-signoff-2: whole slice sign-off, SIGNOFF PASS
========================================================

1. Verdict
==========

``signoff run signoff/rf_slice.toml -j 10 --record`` ran on commit 3f4f34f
in 37 minutes. The layout is that of run rf_slice-route-2 (the slice's RTL
has not changed since it), and the bench has the runs ``bist_fault`` and
the scan shift of ``resets`` (commits 2bd46cb to 4ee89d9) and the mended
arbiter model (commit 1236549). Every check passed::

    SIGNOFF PASS rf_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

2. Figures
==========

The lines below are taken from the report.

::

    PASS  mutants      30 of 30 caught (all), 19 of 20 (control)
    PASS  coverage     178 of 178 lines, 60 of 60 branches
    PASS  gatesim      synthesized and final netlists from seed1, seed2, seed3, ones
    PASS  drc          68 of 338 windows; stock-rule markers not judged
    PASS  ir           VDD 0.659%, VSS 0.645% (at most 1)
    PASS  power        74.9 mW on the run test=workload at TT

The table gives the slack of each mode and corner.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +21.0       +33.9
func    TT      +104.8      +17.4
func    FF      +147.2      +8.4
shift   SS      +335.5      +33.9
shift   TT      +431.1      +17.4
shift   FF      +485.4      +8.4
======  ======  ==========  =========

3. Changes since rf_slice-signoff-1
===================================

The bench runs that failed in rf_slice-signoff-1 (``conflicts``,
``refused``, ``realloc``) had been mended on the RTL of the top before this
run. Gate simulation of ``conflicts`` from the all-ones start failed on a
fault of the bench's arbiter model, which cleared the starvation mark by an
older rule than the interface's (DR-30). Five mutants of the BIST compare
and fill logic and one of a bank's chip enable survived until the macro
models could be given a faulty cell and could fail on a chip enable in test
mode (DR-33).

4. Not checked
==============

DRC ran on a sample of windows, as sign-off draws them. The macros are
black boxes in DRC and LVS, and their timing and power come from
typical-only views. The remaining survivor of the control draw, a lost
reset of one bank's R3 valid, cannot be reached through the top's bench.
