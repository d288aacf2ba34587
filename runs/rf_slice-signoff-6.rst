.. ------------------------------------------------------------------------------
.. rf_slice-signoff-6.rst    Whole slice sign-off on a new machine
.. ------------------------------------------------------------------------------

==========================================================
rf_slice-signoff-6: whole slice sign-off, SIGNOFF PASS
==========================================================

1. Change
=========

The slice was rebuilt from committed files on a new machine, and its
abstract equals the committed ``views/rf_slice/rf_slice.lef``. Its layout,
constraints and RTL are those of rf_slice-signoff-5. The slice's bench is
the top's testbench, so the register port change of commit 0f71989 enters
its bench, coverage and mutant checks.

2. Verdict
==========

``signoff run signoff/rf_slice.toml -j 6 --record``, beside the top's layout
runs, 45 minutes::

    SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna,
      levels, faults, record

The run started while the testbench was still being extended with the
register port cases, between commits 74853f0 and 0f71989. Its bench,
coverage, gate-level and mutant checks were therefore run again at commit
2ace9a7 in a folder of their own (``--only
design,bench,coverage,mutants,gatesim``, 58 minutes): all five pass, with
100% of lines and branches, 100% of the mutant draw and 95% of the control
draw. The one survivor, a lost reset of bank 2's R3 valid, is the one of
earlier runs (Nilgai-RF Specification, section 13).

Figures: setup +46.3 ps, hold +8.2 ps, 74.87 mW (74.96 before), drop
0.66%. The workload run now takes 2,600 cycles against 2,579, which
matches two register port accesses each taking one ``csr_clk`` period
(about 10.6 cycles) longer since commit 0f71989; the power figure follows
the longer run. ``--record`` wrote the two changed figures to
``runs/signoff.csv``.
