.. ------------------------------------------------------------------------------
.. rf_slice-place-1.rst    First full-size slice run through placement
.. ------------------------------------------------------------------------------

===================================
rf_slice-place-1: slice, placement
===================================

1. Run
======

The slice RTL at ``NUM_BANKS`` = 8 was synthesized at the SS corner with RVT
and LVT cells, placed with ``make -f flow/rf_slice.mk ci-slice`` and proved
equal to the RTL. The constraints were ``constraints/rf_slice/func.sdc`` with
943 ps, 28 ps of setup uncertainty and derates of 5% (10% on the macros).
Clocks are ideal at this stage. The flow, RTL and constraints were those of
commit 5402a9e.

2. Outline
==========

The outline was derived from the synthesized cell area at 52% utilization,
counting the growth of the scan flops that the floorplan swaps in. The free
area is shared 40% to the data strip, 40% to the four channels and 20% to
the control strip, around the fixed row of banks.

=================================  ===============
Item                               Value
=================================  ===============
Standard cells (synthesis)         1,289.8 um2
Scan flop growth                   151.0 um2
Macros (8 banks, 8 maps)           11,938.1 um2
Core at 52%                        25,728.6 um2
Channel width                      16.47 um
Control strip (maps included)      17.55 um
Data strip                         28.05 um
Outline                            199.8 x 129.6 um
=================================  ===============

Snapping the strips to rows and the macros to sites and tracks gave 51.7%
from the synthesized area. After placement, with taps and repair buffers,
the utilization is 52.6%.

3. Results
==========

The table below gives the figures of the placed database
(``build/rf_slice/2_place.odb``).

================================  =========================================
Figure                            Value
================================  =========================================
Synthesized cells                 8,988 (2,072 registers)
Placed cells                      10,706 (10,352 RVT, 354 LVT, no SLVT)
Taps                              3,574
Utilization                       52.6%
Setup WNS / TNS at SS             +13.5 ps / 0 ps
Hold WNS (ideal clocks)           -5.2 ps
Scan chains                       8 chains of 259 flops
Equivalence, placed netlist       proved (``scan_en`` = 0, ``scan_out`` removed)
Run time                          synthesis 4 s, floorplan 3 s, placement
                                  20 s, checks 2 s, equivalence 4 s
================================  =========================================

The worst paths start at the write path's fill flags, whose select fans out
to the write multiplexer of every bank:

.. code-block:: text

   u_write_path.port1_fill  -> g_bank[6].u_bank.u_macro/wd_in[13]   +13.5 ps
   u_write_path.port0_fill  -> g_bank[6].u_bank.u_macro/wd_in       +22.8 ps
   u_write_path.port1_fill  -> g_bank[0].u_bank.u_macro/wd_in       +42.5 ps
   u_mbist.bist_fail[6]     -> bist_fail[6]                         +56.1 ps

The budgeted stages of the plan have wide margins. The table gives the worst
path of each.

==================================  ==========
Path                                Slack
==================================  ==========
Map macro to bank address (R4)      +377.7 ps
Bank to read data register (R5)     +331.0 ps
Grant pin to grant register         +180.2 ps
Write data pin to first register    +215.2 ps
Read data register to pin           +225.5 ps
Map return register to pin          +246.9 ps
==================================  ==========

4. Checks
=========

Each check of the flow was seen to fail once on a bad input:

- an untimed endpoint, with the first functional constraints, which gave
  ``scan_in`` no input delay (the eight chain heads were reported),
- a constraint that matches nothing (a false path to ``rd_data9*``),
- a bank moved onto its neighbour in a copy of the placed database,
- a map macro's VDD pin disconnected in another copy.

5. Open points
==============

- Global routing was not run, so overflow is not known.
- Hold is not repaired and the macros' clocks are not yet skewed. Both
  belong to the clock tree stage.
- The grid connects M4 to M5 on the macros, but pdngen warns where a strap
  lies across a macro's edge and no via fits. Both supplies pass the
  connectivity check.
- The sign-off early run was not made, because the slice's design
  description did not exist at the time.
- The cell count is 43% of the plan's 21,000 cells a slice.
