.. ------------------------------------------------------------------------------
.. own-checks-6.rst    Own checks on route-16 and the signed-off slice
.. ------------------------------------------------------------------------------

==============================================================
own-checks-6: own checks on route-16 and the signed-off slice
==============================================================

1. Run
======

``make own-checks THREADS=2`` ran at commit bfbe402 on the slice as rebuilt
on this machine (GDS equal to rf_slice-signoff-5's) and the top of
nilgai_rf-route-16, beside the top's whole sign-off run. Every check
passed at the first attempt.

2. Results
==========

=================  =======  ====================================================
Check              Result   Figures
=================  =======  ====================================================
floorplan-check    pass     channels 4.482 um, keep-out at 5/8 of the die with
                            M1 to M7 blocked, 8 top chains of at most 467
                            flops (3,735 flops), 128 slice scan pins wired
targets            pass     SLVT 18.06% of the top's cells (6,337 of 35,085),
                            4.15% over the design; hold buffers 5.64% (top),
                            4.58% (slice) of cell area; slice utilization
                            52.92%; signals to M6 and M7
ir                 pass     at 1.25 times the power, levels added: func VDD
                            1.670%, VSS 1.451%; shift VDD 0.261%, VSS 0.229%
                            (limit 3%); top 0.985% and slice 0.351% (VDD,
                            func) at the workload's power
scan-slice         pass     8 chains of 272 to 274 flops, 700 shift cycles, no
                            macro enabled in shift
scan-top           pass     72 chains of 272 to 467 flops on their phases, 160
                            macros with no enable in shift
xcheck             pass     no unknown control output after reset, RTL and
                            netlists of both levels (29 register port cycles
                            watched)
bist-netlist       pass     clean BIST passes; a stuck bit in slice 3 bank 4 is
                            reported
flat-timing        pass     see section 3
=================  =======  ====================================================

3. Flat timing
==============

.. code-block:: text

   corner   mode    setup_wns  setup_tns   hold_wns   hold_tns clocks     verdict
   slow     func          7.0        0.0       12.2        0.0 propagated PASS
   slow     shift       153.9        0.0       27.0        0.0 propagated PASS
   fast     func        198.2        0.0        6.0        0.0 propagated PASS
   fast     shift       577.2        0.0        8.1        0.0 propagated PASS

The check reads each level's own extraction. Sign-off's timing of the same
top, through the slices' timing views, reads hold at FF +0.7 ps against
this +6.0 ps; the two extractions of the clock trunks alone differ by 4 to
5 ps at FF (run nilgai_rf-route-15).

4. Not run
==========

The flat check was not run with sign-off's parasitics.
