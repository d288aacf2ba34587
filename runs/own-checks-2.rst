.. ------------------------------------------------------------------------------
.. own-checks-2.rst    Own checks on the frozen RTL's layouts
.. ------------------------------------------------------------------------------

=====================================================
own-checks-2: own checks on the frozen RTL's layouts
=====================================================

1. Run
======

The project's own checks were run at commit 522a648 on the layouts of the
frozen RTL (5b1abc7). The slice is the routed database of rf_slice-route-2
(``build/rf_slice/final.def`` and ``final.v``). The top's floorplan and
target checks read its newest placement (``2_place.def`` of the rebuild
after commit 9598d56), and the netlist simulations read its routed netlist
of nilgai_rf-route-2 (``nilgai_rf.v``) with the routed slice netlist inside.
Flat timing and the drop runs were not repeated here, and their last figures
are those of nilgai_rf-checks-1, on the earlier top.

2. Results
==========

The table lists each check and its figures.

=================  =======  ====================================================
Check              Result   Figures
=================  =======  ====================================================
floorplan-check    pass     channels 4.482 um, keep-out at 5/8 of 1025.406 um
                            with M1 to M7 blocked and no cell inside, slice 2
                            and 6 control pins end 1.1 um inside the limit,
                            6,513 pins on their edges, 8 top chains of at most
                            499 flops with every scan flop chained
targets            pass     SLVT 0 of 145,900 cells, hold buffers 3.67% of the
                            cell area (slice 4.70%), slice utilization 52.96%
scan-slice         pass     8 chains of 272 to 274 flops, no macro enabled in
                            700 shift cycles, access after leaving shift
scan-top           pass     72 chains of 272 to 499 flops on their phases,
                            160 macros with no enable in shift
xcheck             pass     no unknown control output after reset, RTL and
                            netlists of both levels
bist-netlist       pass     clean BIST passes, a stuck bit in slice 3 bank 4
                            is reported in ``BIST_FAIL[3]``
=================  =======  ====================================================

The top's hold buffer figure counts no hold buffer, because the placement
that the check read has not been through hold repair. The top's layer
figure reads pins only for the same reason.

3. Not run
==========

``flat-timing`` and ``ir`` were not run on these layouts. They need the
top's routed database and its parasitics of the same rebuild, which were
still being made.
