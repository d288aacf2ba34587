.. ------------------------------------------------------------------------------
.. own-checks-4.rst    Own checks on route-7 and the signed-off slice
.. ------------------------------------------------------------------------------

==============================================================
own-checks-4: own checks on route-7 and the signed-off slice
==============================================================

1. Run
======

``make own-checks`` ran at commit 903d13b on the slice of run
rf_slice-signoff-3 and the top of run nilgai_rf-route-7. The drop runs
stopped at first, because the top's bump file had not yet been written;
``make -f scripts/checks/checks.mk ir`` ran again once it was. The top's
functional drop run now charges each slice with the 74.9 mW of its
sign-off run and gives M8 and M9 sign-off's resistance (commit b78c051).

2. Results
==========

=================  =======  ====================================================
Check              Result   Figures
=================  =======  ====================================================
floorplan-check    pass     channels 4.482 um, keep-out at 5/8 of the die with
                            M1 to M7 blocked, 8 top chains of at most 495
                            flops with every scan flop chained
targets            fail     SLVT 25.49% of the top's cells (8,046 of 31,561,
                            limit 25%), 5.34% of 150,673 over the top and
                            slices; hold buffers 4.62% (top) and 4.70%
                            (slice) of cell area; slice utilization 52.96%;
                            signals to M6 and M7
ir                 pass     at 1.25 times the power, levels added: func VDD
                            1.500%, VSS 1.524%; shift VDD 0.247%, VSS 0.232%
                            (limit 3%)
scan-slice         pass     8 chains of 272 to 274 flops, no macro enabled in
                            700 shift cycles
scan-top           pass     72 chains of 272 to 495 flops on their phases, 160
                            macros with no enable in shift
xcheck             pass     no unknown control output after reset, RTL and
                            netlists of both levels
bist-netlist       pass     clean BIST passes, a stuck bit in slice 3 bank 4 is
                            reported
flat-timing        fail     see below
=================  =======  ====================================================

The top's share of the functional drop is 0.846% (VDD) and 0.894% (VSS)
at the workload's power, within its 1.4% share, where route-4 read 1.475%
on VSS with less than half the power (268 mW). The slice's share in this check comes
from the slice's own drop run at 30.3 mW, where the slice's sign-off run
takes 74.9 mW and reads 0.66%; with sign-off's slice figure the sum at
1.25 times the power is 1.94%, still within 3%.

The top's SLVT share is 0.49 points over the limit of 25% for one level;
over the whole design it is 5.34%. Synthesis gave 3,370 SLVT cells of
20,796 (16.2%), and the layout's repairs brought them to 8,046; route-4
had 21.77%. The miss stays listed until the layout's repairs are barred
from SLVT outside the R0 logic.

Flat timing over the top and all eight slices, with each level's extracted
parasitics and propagated clocks, reads (ps):

.. code-block:: text

   corner   mode    setup_wns  setup_tns   hold_wns   hold_tns
   slow     func        -36.8     -154.1      -52.2   -11600.3
   slow     shift        70.5        0.0       30.3        0.0
   fast     func        187.7        0.0      -38.3   -11994.1
   fast     shift       548.3        0.0       10.5        0.0

Shift now passes at both corners. The functional misses are the straight
write data into the slices' first registers (hold at FF) and port paths
whose budgets the flat check counts from another reference register than
sign-off's.

3. Not run
==========

The flat check's port budgets do not follow sign-off's reference, so its
port figures are not sign-off figures.
