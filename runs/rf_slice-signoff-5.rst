.. ------------------------------------------------------------------------------
.. rf_slice-signoff-5.rst    Whole slice sign-off with its committed abstract
.. ------------------------------------------------------------------------------

==========================================================
rf_slice-signoff-5: whole slice sign-off, SIGNOFF PASS
==========================================================

1. Change
=========

The slice was rebuilt from committed files on a new machine; its GDS is
byte for byte that of rf_slice-signoff-4 (same checksum before and after the
extraction change of commit 6b5f430, which left the slice's SPEF and views
as they were). The slice's abstract is now committed under ``views/`` and
named under ``[[rebuilt]]`` (commit c312ba2), so the run compares it with
the hand-off copy that ``make handoff`` builds.

2. Verdict
==========

``signoff run signoff/rf_slice.toml -j 6 --record`` at commit c312ba2,
beside the top's layout runs, 47 minutes::

    SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna,
      levels, faults, record

``rebuilt`` passed (1 of 1). The figures equal rf_slice-signoff-4's: setup
+46.3 ps, hold +8.2 ps, 74.96 mW, 13,404 timed endpoints; ``--record``
left ``runs/signoff.csv`` unchanged.

3. Not checked
==============

The slice's Liberty and SDC views are not committed (2.7 MB and 0.5 MB
each), so sign-off does not compare them; ``make handoff-readback`` reads
them with the netlist and SPEF instead (README, Hand-off).
