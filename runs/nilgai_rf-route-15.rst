.. ------------------------------------------------------------------------------
.. nilgai_rf-route-15.rst    Flow against sign-off on the pin paths; band cells per pin
.. ------------------------------------------------------------------------------

===================================================================
nilgai_rf-route-15: where the flow and sign-off part, and the fix
===================================================================

1. Cause
========

Route-14 missed hold at FF by 0.8 ps on the write data into slices 2 and 6
(``wr_req_data0[266]`` to ``u_slice2/wr_data0[10]``, four ends), while the
flow's own final report read +3.5 ps for the same path. The layout was
rebuilt on this machine from commit 4cfc161 (35,923 cells, the same count
as route-14) and the path was timed in the router's timer, at FF alone,
with each of two parasitics files of the same routed layout:

=========================================  ===============  ===============
Figure, FF, same path                      Router's SPEF    Sign-off's SPEF
=========================================  ===============  ===============
Launch: reference register clock pin       334.96 ps        338.06 ps
Capture: ``u_slice2/clk``                  222.64 ps        229.97 ps
Wire, pair buffer to the slice pair's mux  18.53 ps         20.82 ps
Wire, west trunk to the core buffers       12.57 ps         15.13 ps
Hold slack                                 +3.52 ps         -0.80 ps
=========================================  ===============  ===============

With sign-off's SPEF the router's timer gives sign-off's figure to the
hundredth, so the constraints, derates and views agree; the parasitics do
not. Sign-off's extraction runs in a separate session from the DEF with the
cut layers' resistances set in ohms. The platform's wire values, which
every layout stage sources, leave those resistances a thousand times too
small in the database (0.0172 instead of 17.2 ohms for V1; read back from
the database after sourcing them). Setting them right around each
extraction (commit 6b5f430) brought the total resistance of the trunk nets
to sign-off's (``clkroot8`` 3,105 to 3,379 ohms against sign-off's 3,389),
but moved the path by under 0.1 ps: the remaining difference lies in how
each extraction distributes the same resistance along the trunk (47
segments against sign-off's 15 on ``clktree_pair215``), which a layout stage
can't reproduce without running sign-off's extraction itself. The trunks
feed the slice pairs' clocks and the reference register alike, so the
offset shifts the straight write-data windows by 4 to 9 ps (9 ps at global
route, where the band cells are chosen; 4.3 ps after routing).

2. Fix
======

The band cells are chosen at global route for a whole pair by its worst
pins, but the write-data pins of one pair spread widely: ``wr_data0[10]`` of
slice 2 has 124 ps of setup at SS and -0.8 ps of hold at FF. The ECO stage
now (commit 714502e):

- aims hold at 8 ps in the flow's extraction (was 3 ps), the measured
  offset with room;
- gives each pin whose hold ends under that margin a slower band cell of
  its own, the first candidate that reaches the margin with setup above
  10 ps. Hold repair could not pad these pins, since each pin's only cell
  is its fixed band cell (RSZ-0064 in the first attempt).

17 band cells changed (HB2xp67 L to R, or R to HB3xp67 L), each pin then at
10.8 to 12.5 ps of hold and over 100 ps of setup in the flow; 21 hold
buffers went elsewhere. The flow's worst hold at FF rose from 3.5 to
7.7 ps, and its setup at SS stayed at +11.9 ps.

3. Results
==========

``signoff run --only slack,electrical`` on route-15 (commit 714502e), in a
folder of its own, 27 minutes at ``-j 10``: electrical passes (13 of 13,
no pin over a limit, every port buffered) and every slack item passes;
the run failed only on the two pending rows of route-14, under which
nothing failed any more, and those rows were removed.

======  ======  ==========  =========  ==========================================
Mode    Corner  Setup (ps)  Hold (ps)  Worst hold end
======  ======  ==========  =========  ==========================================
func    SS      +14.4       +27.3      ``alloc_req_segments[3]`` into R1
func    TT      +139.9      +17.0      free-slot bitmap, scan path
func    FF      +201.3      +3.0       ``scan_in[23]`` to ``u_slice2/scan_in[7]``
shift   SS      +219.0      +27.4      free-slot bitmap, scan path
shift   TT      +430.8      +17.0      free-slot bitmap, scan path
shift   FF      +549.7      +5.5       grant slot bit 48 into slice 0
======  ======  ==========  =========  ==========================================

Setup at SS (+14.4 ps) ends on the request registers (``wr_req_warp[2]`` to
``port_bank[42]``), the R0 path of the pipeline. The stall path and the
grant broadcast read +42.6 ps and +42.7 ps at SS in the flow's final report.

Agreement of the flow with sign-off on this layout, which review row DR-31
asked for:

==============================  ==========  ==========
Figure                          Flow        Sign-off
==============================  ==========  ==========
Setup, func, SS (worst)         +11.9 ps    +14.4 ps
Hold, func, FF (worst)          +7.7 ps     +3.0 ps
Hold, write data into slice 2   +11.5 ps    not reported (over +3.0)
Cells                           35,932      --
==============================  ==========  ==========

The 4 to 5 ps that sign-off reads worse on hold at FF is the trunk
extraction of section 1, which the ECO's 8 ps margin now covers.

4. Not checked
==============

The whole sign-off run of route-15 is recorded apart (nilgai_rf-signoff-3).
The flow's extraction still distributes the trunks' resistance unlike
sign-off's; the layout stages before the ECO (band cell choice at global
route, balance of the pair clocks) are judged by it, with the ECO's margin
as the only allowance.
