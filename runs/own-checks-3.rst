.. ------------------------------------------------------------------------------
.. own-checks-3.rst    Own checks on route-4 and the signed-off slice
.. ------------------------------------------------------------------------------

==============================================================
own-checks-3: own checks on route-4 and the signed-off slice
==============================================================

1. Run
======

``make own-checks`` ran at commit 2b7eaf2 on the slice of run
rf_slice-route-2 and the top of run nilgai_rf-route-4. The IR runs were
repeated once the top's bump file had been written again from the same
floorplan (its feed points are those in ``signoff/nilgai_rf.toml``), and the
flat timing once it read the top's extracted parasitics (commit dacfd83).

2. Results
==========

The table lists each check and its figures.

=================  =======  ====================================================
Check              Result   Figures
=================  =======  ====================================================
floorplan-check    pass     channels 4.482 um, keep-out at 5/8 of the die with
                            M1 to M7 blocked, 8 top chains of at most 496
                            flops with every scan flop chained
targets            pass     SLVT 21.77% of the top's cells (limit 25%), 4.43%
                            of 149,576 over the top and slices; hold buffers
                            4.22% (top) and 4.70% (slice) of cell area; slice
                            utilization 52.96%; signals to M6 and M7
ir                 pass     at 1.25 times the power, levels added: func VDD
                            1.879%, VSS 2.251%; shift VDD 0.355%, VSS 0.316%
                            (limit 3%)
scan-slice         pass     8 chains of 272 to 274 flops, no macro enabled in
                            700 shift cycles
scan-top           pass     72 chains of 272 to 496 flops on their phases, 160
                            macros with no enable in shift
xcheck             pass     no unknown control output after reset, RTL and
                            netlists of both levels
bist-netlist       pass     clean BIST passes, a stuck bit in slice 3 bank 4 is
                            reported
flat-timing        fail     see below
=================  =======  ====================================================

The top's own share of the functional drop on VSS is 1.475% at the
workload's power, over its 1.4% share, while the sum with the slice's is
within the 3% limit at 1.25 times the power.

Flat timing over the top and all eight slices, with each level's extracted
parasitics and propagated clocks, reads (ps):

.. code-block:: text

   corner   mode    setup_wns  setup_tns   hold_wns   hold_tns
   slow     func        -73.2     -371.8      -68.2   -15409.4
   slow     shift       -27.8      -35.7       30.5        0.0
   fast     func        211.0        0.0      -30.4    -8026.2
   fast     shift       542.5        0.0       11.5        0.0

The hold miss at FF is the straight write data into the slices' first data
registers (-30.4 ps, against -21.6 ps through the slice's timing view). The
slow-corner port paths (stall outputs -73.2 ps, R0 inputs -68.2 ps hold)
differ from sign-off's because flat timing counts the port budgets from the
mean arrival over the slices' registers as well as the top's. The shift miss
at SS is the BIST result of slice 7 into the register port (-27.8 ps).

3. Not run
==========

The flat check's port budgets do not follow sign-off's reference, so its
port figures are not sign-off figures.
