.. ------------------------------------------------------------------------------
.. nilgai_rf-signoff-4.rst    Whole top sign-off of route-16
.. ------------------------------------------------------------------------------

=============================================================
nilgai_rf-signoff-4: whole top sign-off of route-16, OPEN
=============================================================

1. Run
======

``signoff run signoff/nilgai_rf.toml -j 10 --record`` on the layout of
nilgai_rf-route-16, started at commit bfbe402 (the bench of the register
port change, before the donor case of commit dce3ba2), with the slice of
rf_slice-signoff-6. It took 2 h 46 min, beside the own checks, the slice's
bench checks, two helper runs and CI::

    SIGNOFF OPEN nilgai_rf (not signed off): 28 passed; open: placement;
      not applicable: frozen, antenna, rebuilt, faults, record

2. Results
==========

Every check passed but placement, whose legality step gave no verdict and
stands in ``signoff/pending`` with a ``tool:`` reason (section 3).

==============  ==============================================================
Check           Figures
==============  ==============================================================
bench           17 of 17 items; 12 runs, 4 reads and 2 writes per cycle
coverage        99.86% of lines, 98.86% of branches
mutants         all 29 of 30 (one more proved equivalent), control 19 of 20
crossings       10 of 10, the register port's new synchronizers included
equiv, rtl      pass, with scan_en and test_mode at 0
slack           42 of 42: setup +2.8 ps at SS, hold +0.7 ps at FF (func)
electrical      13 of 13
clocks, sdc     13 of 13 and 22 of 22, both modes
constrained     19 of 19; exceptions 3 of 3 (15 exceptions, 4,295 ends)
power           620.3 mW on the workload at TT
ir              1.30% VDD, 1.26% VSS (limit 1.4%)
routing         0 opens, 0 shorts, 0 rule violations on 42,422 nets
drc, lvs        pass (DRC on 680 of 3,399 windows)
levels, goals   pass
==============  ==============================================================

The mutant survivors were 15 (the pin input of the new reset
synchronizer's test-mode bypass on ``csr_clk`` stuck at 0) and 99 (warp 6's
allocation not lowered when a reallocation is decided). Commit dce3ba2 adds
a bench case for 99; ``signoff run --only mutants`` at that commit, in a
folder of its own, catches it (survivor 15 alone). Survivor 15 acts only
with ``test_mode`` at 1 and ``scan_en`` at 0, which the Nilgai-RF Interface
does not define: in func its pin is masked, and in shift every flop loads
scan data. It is listed as open.

3. Placement legality
=====================

The legality step runs OpenROAD's ``check_placement``, which stops in
``dpl::Opendp::checkRegionOverlap`` with a vector index error (index 538
with the ``top_logic`` fence, 1206 with the ``edge_bands`` fence, size 257).
The top's rows stand at 254 of the core's 1,206 row positions, between the
slices, and the fence check indexes a grid of 257 rows by absolute row
number. A copy of the same database with both fence regions removed checks
clean (``check_placement -verbose``, no violation). The layout stages' own
``check_placement -verbose`` ran with the fences and passed.

4. Not run
==========

No ``--release`` run was made, and the run did not include the donor case
of commit dce3ba2, which entered after it started.
