.. ------------------------------------------------------------------------------
.. own-checks-5.rst    Own checks on route-15 and the signed-off slice
.. ------------------------------------------------------------------------------

==============================================================
own-checks-5: own checks on route-15 and the signed-off slice
==============================================================

1. Run
======

``make own-checks`` ran at commit 78c63f1 on the slice of
rf_slice-signoff-5 and the top of nilgai_rf-route-15. The drop check
stopped first on a date test (the flow's bump file was older than the
floorplan it was written for after the rebuild); it now compares the
committed bump file with the floorplan's feed points by content, fails on
a copy with one feed point moved (seen), and ran again. The flat timing
check ran again after the change of section 3 (commit below).

2. Results
==========

=================  =======  ====================================================
Check              Result   Figures
=================  =======  ====================================================
floorplan-check    pass     channels 4.482 um, keep-out at 5/8 of the die with
                            M1 to M7 blocked, 8 top chains of at most 496
                            flops, 128 slice scan pins through their band cell
targets            pass     SLVT 20.26% of the top's cells (7,279 of 35,932),
                            4.75% over the design; hold buffers 4.51% (top),
                            4.58% (slice) of cell area; slice utilization
                            52.92%; signals to M6 and M7
ir                 pass     at 1.25 times the power, levels added: func VDD
                            1.671%, VSS 1.453%; shift VDD 0.272%, VSS 0.247%
                            (limit 3%); top 0.986% and slice 0.351% (VDD,
                            func) at the workload's power
scan-slice         pass     8 chains of 272 to 274 flops, 700 shift cycles, no
                            macro enabled in shift
scan-top           pass     72 chains of 272 to 496 flops on their phases, 160
                            macros with no enable in shift
xcheck             pass     no unknown control output after reset, RTL and
                            netlists of both levels
bist-netlist       pass     clean BIST passes; a stuck bit in slice 3 bank 4 is
                            reported
flat-timing        pass     see section 3
=================  =======  ====================================================

3. Flat timing
==============

The first run read SS func at -37.6 ps setup and -11.3 ps hold, both on
port paths (hold: ``alloc_req_segments[3]`` into the reallocation
controller, which sign-off reads at +27.3 ps). The flat netlist has the
slices' registers as plain cells, so the constraints' helper took the port
budgets' reference from the mean over all 10,000-odd registers, where the
Nilgai-RF Interface and sign-off count them from the top's registers
alone; the two means lie about 39 ps apart. The check now reads a copy of
the constraints in which each reference is the top's register nearest the
mean of the top's registers at that corner (``clk``: 643.8 ps at SS over
3,679 registers, 358.8 ps at FF). It fails on a copy with a 900 ps period
(-31.7 ps, seen; ``make -f scripts/checks/checks.mk flat-timing-faults``).

.. code-block:: text

   corner   mode    setup_wns  setup_tns   hold_wns   hold_tns clocks     verdict
   slow     func         11.3        0.0        9.0        0.0 propagated PASS
   slow     shift       213.6        0.0       28.8        0.0 propagated PASS
   fast     func        200.6        0.0        7.7        0.0 propagated PASS
   fast     shift       558.2        0.0        8.7        0.0 propagated PASS

The check reads each level's own extraction, which on this layout times
hold at FF 4 to 5 ps better than sign-off's extraction does at the top
(run nilgai_rf-route-15); with that offset the flat FF hold is still
about +3 ps.

4. Not run
==========

The flat check was not run with sign-off's parasitics.
