.. ------------------------------------------------------------------------------
.. nilgai_rf-route-7.rst    Rebuilt top: reset bypass cell, M9 mesh, sign-off
.. ------------------------------------------------------------------------------

=====================================================================
nilgai_rf-route-7: reset bypass cell, denser M9 and centred bumps
=====================================================================

1. Rebuild
==========

Both levels were built again from a clean checkout by their make targets.
The slice's flow gave the same layout as before: its whole sign-off run
(rf_slice-signoff-3, commit d68082c, 55 minutes at ``-j 6``) ends SIGNOFF
PASS with the figures of rf_slice-signoff-2 to the last digit (setup
+21.0 ps, hold +8.4 ps, 74.9 mW, drop 0.66%, 10,364 synthesized cells,
364,639 um of wire), and ``--record`` left ``runs/signoff.csv`` unchanged.

Three top layouts followed, each from synthesis to GDS in about 25
minutes on eight threads:

=======  =======  =========================================  ===================
Run      Commit   Change                                     Kept
=======  =======  =========================================  ===================
route-5  b132c31  reset bypass as an instantiated mux cell   replaced by route-7
route-6  c0c7ee8  M8 and M9 straps at 5.2 um, centred bumps  no (global route)
route-7  0ce60c2  M9 alone at 5.2 um, centred bumps          whole sign-off run
=======  =======  =========================================  ===================

===============  ======  =======  =======  =====  ======
Stage            WNS SS  Hold SS  Hold FF  Stall  Grants
===============  ======  =======  =======  =====  ======
place            +30.8   -8.7     (n/a)    +83.6  +203.7
tree             -85.0   -155.2   -86.6    +63.9  +4.2
groute-6 (5, 7)  -83.0   -37.6    -36.5    +97.8  -83.0
groute-7 (6)     -109.3  -65.4    -41.4    +29.0  -44.8
route-5 (flow)   -59.5   -59.3    -23.2    +99.4  -35.4
route-6 (flow)   -104.9  -95.4    -27.1    +38.7  -32.2
route-7 (flow)   -59.8   -59.3    -23.1    +99.3  -36.8
===============  ======  =======  =======  =====  ======

All figures are in ps and are the flow's own, from sessions with both
corners loaded and constraints read before any wire (DR-31); sign-off's
follow in sections 2 and 4. Placement and the tree are the same in all
three runs.

2. Reset bypass (route-5)
=========================

The reset synchronizer's test-mode bypass is now an inverter and an AO22
instantiated in the RTL, as the clock muxes are (commit 7a2ce04; reason:
the crossings failure of rst_n in route-4's whole run). Synthesis keeps
the cells, and now maps the registers with a synchronous reset as such,
so ``csr_rdata_q`` is named ``$_SDFFE_PP0P_`` instead of ``$_DFFE_PP_``;
placement found the register port's chain tail by that suffix and stopped,
until it looked the flops up by their RTL name (commit b132c31).

``signoff run --only slack,electrical,crossings`` on route-5, in a folder
of its own:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
         fail pending/reset/rst_n: nothing fails under the pending row ...: remove the row
   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 46 pins over; worst rebuffer23877/A 0.406 ns (at most 0.32)
         fail port_buffers: 6329 ports meet logic with no buffer or pad between
   FAIL  slack        38 of 43 items passed
         fail pending/*/shift/*: nothing fails under the pending row ...: remove the row
         fail setup/func/SS: -0.054944 ns, wr_req_reg[4] to u_request_ports.port_range_ok[4]; 217 endpoints miss
         fail hold/func/SS: -0.002292 ns, wr_req_data0[894] to u_slice6/wr_data0[126]; 6 endpoints miss
         fail hold/func/TT: -0.024909 ns, wr_req_data0[894] to u_slice6/wr_data0[126]; 62 endpoints miss
         fail hold/func/FF: -0.034475 ns, wr_req_data0[894] to u_slice6/wr_data0[126]; 708 endpoints miss

The reset crossing passes, and so does every shift-mode timing item (setup
+61.5 ps, hold +10.7 ps at FF), so both rows left ``signoff/pending``. The
scan enable no longer breaks the slew limit; the 46 pins over are the
repeaters and registers of the grant trunk's column 0 and the test clock
divider's phase registers.

The R0 request paths now miss setup by 54.9 ps (17.4 ps in route-4). The
worst grow path carries two hold buffers (48 and 30 ps at SS) behind the
request pin, and the realloc grow registers, which have a synchronous
reset, now appear among the worst paths. The straight write data windows,
worst setup at SS and hold at FF for each slice (ps, from sign-off's
tables):

=====  ========  =======  =====
Slice  Setup SS  Hold FF  Sum
=====  ========  =======  =====
0      +8.4      -2.1     +6.3
1      +12.5     -9.9     +2.6
2      +26.5     -34.1    -7.6
3      -25.1     -20.0    -45.1
4      +5.4      +0.3     +5.7
5      +13.5     -10.5    +3.0
6      +27.2     -34.5    -7.3
7      -25.2     -19.9    -45.1
=====  ========  =======  =====

Where the sum is negative, no clock delay and no buffer can close both
ends: a delay that helps hold at FF costs about twice as much setup at SS.
The grant trunk's column 0 also misses setup into slice 0 (-31.9 ps).

3. Supply grid and bumps
========================

Route-4's whole run read 3.25% (VDD) and 4.11% (VSS) of static drop at
the slices' pins against 1.4%. The project's drop script was run on the
top's floorplan in scratch copies, with each slice at the 74.9 mW of its
sign-off run and M8 and M9 at sign-off's resistance; it reads the same
nodes as sign-off:

=============================  ==================================  =====  =====
Grid                           Bumps                               VDD %  VSS %
=============================  ==================================  =====  =====
M8 and M9 at 10 um (route-4)   old array, one point a strap        2.87   4.05
M8 and M9 at 10 um             centred array, four points a strap  1.33   1.15
M9 at 5.2 um                   old array, one point a strap        2.06   2.76
M9 at 5.2 um (route-7)         centred array, four points a strap  0.83   0.90
M8 and M9 at 5.2 um (route-6)  centred array, four points a strap  0.65   0.69
=============================  ==================================  =====  =====

The old array started 25 um from the lower left corner, so the last bump
column stood 47 um inside the east end of slices 3 and 7. The centred
array holds every pad that fits on the die, 147 bumps in 7 rows of 21,
and each pad feeds the three M9 straps of its net at four points along
the 16 um it covers. The bump points now live in
``signoff/nilgai_rf_bumps.toml``, which ``flow/scripts/top_bumps.py``
writes from the floorplan; ``make top-bumps`` fails when the committed copy
differs, and CI step ``top-bumps-faults`` shows it failing on a moved
point.

Route-6 doubled the M8 straps as well. Its vias to the M7 straps changed
the trunks' global route (groute-7: -109.3 ps against -83.0 ps from the
same placement and tree), so route-7 keeps M8 at its 10 um pitch and
doubles M9 alone; its global route is route-5's.

4. Whole sign-off (route-7)
===========================

``signoff run signoff/nilgai_rf.toml -j 8 --record`` started at 11:55 on
commit ed0f953, after the slice's whole run had passed. The checks below
had ended when this record was written (seconds from the start):

.. code-block:: text

   PASS  lock, size, design, structure                      (126 s)
   PASS  rtl, bench, equiv, coverage                        (816 s)
   PASS  gatesim      24 of 24 items                        (2473 s)
   PASS  mutants      2 of 2 items                          (2786 s)
   PASS  crossings    10 of 10 items                        (3432 s)
   PASS  grid, lvs                                          (5560 s)
   PASS  power        5 of 5 items                          (6289 s)
   PASS  placement, macros                                  (6336 s)
   PASS  parasitics, corners                                (7609 s)
   OPEN  electrical   10 of 13 items passed                 (7607 s)
   OPEN  slack        38 of 42 items passed                 (7609 s)
   FAIL  ir           0 of 2 items passed                   (8440 s)
   PASS  drc          3 of 3 items passed, 680 windows      (9099 s)

.. code-block:: text

   fail setup/func/SS: -0.054194 ns, wr_req_reg[4] to u_request_ports.port_range_ok[4]; 219 of 11242 endpoints miss
   fail hold/func/SS:  -0.000996 ns, wr_req_data0[894] to u_slice6/wr_data0[126]; 3 endpoints miss
   fail hold/func/TT:  -0.024327 ns, wr_req_data0[894] to u_slice6/wr_data0[126]; 56 endpoints miss
   fail hold/func/FF:  -0.033658 ns, wr_req_data0[894] to u_slice6/wr_data0[126]; 684 endpoints miss
   fail slew/func/SS:  46 pins over; worst load_slew10219/A 0.4031 ns (at most 0.32)
   fail port_buffers:  6329 ports meet logic with no buffer or pad between

   fail drop/VDD: 2.2854 % (at most 1.4), 16 mV at u_slice0 (129.087, 276.007)
   error drop/VSS: power.sources: ['M9', 67.5, 7.08] lies on no wire of VSS

The slack and electrical failures lie under their rows in
``signoff/pending``. The drop is new: 2.29% on VDD, where the project's
own drop script reads 0.84% on the same layout. Sign-off's largest M6-M7
via current is 10.5 mA and the own run's 0.3 mA, so the two analyses
bring the slices' current to the grid differently; why is not yet known.
VSS was not judged, because the bottom row's lowest feed points lay off
the VSS straps, which end 5 um inside the VDD ones; the bump file keeps
every point on its strap since commit 68c763c, and the drop has a pending
row. The reset crossing passes. Shift-mode setup and hold
pass at every corner. The top's mutants catch 26 of 30 (all) and 18 of 20
(control), hung runs counted as caught: the first at its bar of 26, the
second above its bar of 14. The survivors are
discussed in section 6.

Routing and the four timing audits (clocks, sdc, constrained, exceptions)
had not ended. A scratch copy of the configuration with the shift mode
alone ran those four audits on route-7 (``--only``, own folder; 2.8
hours): clocks (5 of 5) and exceptions (3 of 3) pass in shift. Its sdc
and constrained failures are partly those of a configuration with one
mode (no mode defines ``clk``; ``scan_en`` and ``test_mode`` held in every
mode), but one may stand in the whole run too:

.. code-block:: text

   fail input_delay/shift: 2 inputs have no set_input_delay: clk, csr_clk

The shift constraints define no clock on ``clk`` and ``csr_clk``, which the
clock muxes block in test mode; a clock on each in the shift constraints,
or an input delay, is the likely fix, to be judged by the next whole run. The audits
walk each of the 6,345 ports, one mode after the other, and a mode took
over two hours in a scratch run; the whole run cannot end within the
session in which the layout is built.

5. A repair of the routed top, not kept
=======================================

A scripted repair stage on route-7's routed database (scratch copy) read
the extracted wires before the constraints, as sign-off does. Its own
figures before any change were -59.4 ps setup and -58.9 ps hold at SS,
where sign-off reads -54.9 ps and -2.3 ps: the hold misses it sees are the
read data outputs of slices 3 and 7, which sign-off, with one corner
loaded, does not see. Its slew repair added 745 buffers, its setup repair
ended worse (-62.1 ps), and the detailed route of the changed nets started
with about 47,000 violations. It was stopped, and is not part of the flow.

6. Surviving mutants
====================

- 5 (all): the bank share bound ``first + k * B < high`` stuck at 0. At ten
  banks no bench request meets a bank shortage; run refused notes that the
  freed slots cover its shortage case.
- 8 (all): the drain pending count resets to 2 instead of 0, which gives two
  more busy cycles after a reset or restore; no bench check counts them.
- 15 (all): the bypass cell's pin B1 stuck at 0, so the core reset is held
  in test mode. The interface defines no capture mode, and in shift every
  scan flop takes its scan input, so no run can tell.
- 16 (all): phase 0 inverted at its buffer. Caught since commit 7780c10: run
  resets checks that ``test_ph0_out`` is 0 while the divider is in reset.
- 99 (control): ``!csr_ack_q`` stuck at 1 in the read data load. Under the
  four-phase protocol ``rdata_q`` is held while the acknowledge is high, so
  the extra loads are equal.
- 100 (control): ``!refuse_banks`` stuck at 1 in the range lowering. Only a
  request refused for bank shortage would show it, and the bench has none.

Mutant 16's new check was run against the whole run's mutated design
built with the new bench: run resets fails under mutant 16 and passes with
none. Mutants 5, 8 and 100 need a bench case that exhausts one bank, and a
cycle count of the drain wait; mutants 15 and 99 cannot be told apart from
the design through the interface's modes and protocol.
7. Repairs without SLVT buffers (scratch, not kept)
===================================================

The own targets check finds 25.49% of the top's cells SLVT (limit 25%):
synthesis gave 3,370, and the layout's repairs, mostly rebuffering, took
them to 8,046. A scratch layout of route-7 with the SLVT buffers and
inverters barred from the layout's repairs had 2,556 SLVT cells of 30,686
(8.3%). ``signoff run --only slack,electrical`` on it read -69.5 ps setup
at SS (612 endpoints, the write data into slice 3), -26.2 ps hold at FF,
a shift hold miss of -17.2 ps at FF on the grant trunk into slice 4, and
24 slew pins over. The layout of record keeps its repairs as they are;
the SLVT share needs a bar on SLVT outside the R0 logic that keeps
timing.
