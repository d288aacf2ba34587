.. ------------------------------------------------------------------------------
.. nilgai_rf-route-16.rst    Register port mend and derated slice views
.. ------------------------------------------------------------------------------

================================================================
nilgai_rf-route-16: register port mend and derated slice views
================================================================

1. Cause
========

Three faults reached the top after route-15.

- The core side of the register port sampled ``csr_write``, ``csr_addr``
  and ``csr_wdata`` one cycle after its two-stage synchronizer showed
  ``csr_req``, about two ``clk`` periods after the request arrived. Fields
  that settled 2.5 ns or more after the ``csr_clk`` edge, inside their 5 ns
  budget, were taken stale. The constraints bounded these pins with a
  maximum delay of one core period and timed them against no clock.
- A core reset cleared only the core half of the handshake. An
  acknowledge already in the ``csr_clk`` synchronizer rose in reset or
  initialization with data from before the reset, and a held, acknowledged
  request had ``csr_ack`` fall under it and was performed again once the
  ports opened (a BIST start ran twice).
- The top set a derate of 1.0 on the ``rf_slice`` cell, on the grounds that
  the slice's views carried derates of their own. The views carry none, so
  every path into or out of a slice was timed without OCV on the slice's
  arcs.

2. Fix
======

- Register port (commit 0f71989): the ``csr_clk`` side takes ``csr_req`` at
  one edge and the fields at the next, holds them and raises a request to
  the core that falls as ``csr_ack`` rises. ``csr_ack`` stays 1 until
  ``csr_req`` and the core's acknowledge have both fallen. A second reset
  synchronizer takes ``rst_n`` onto ``csr_clk``. It clears the acknowledge
  and core-ready synchronizers there and blocks ``csr_ack`` from the fall
  of ``rst_n`` until the core has left reset and map initialization. The
  register port's inputs are timed against ``csr_clk`` with 5 ns of input
  delay. The ``csr_clk`` flops grow from 35 to 57, and the placement
  shortens the first scan band by their number.
- Derates (commit cab0a2c): the override and its ``depth_derates`` reason
  are gone, so the slices' arcs take 5% early and late like every cell.
- ECO (commit cab0a2c): with the derate, write data pins of slice pairs 2
  and 3 that share the pair's slow band cell missed setup at SS by up to
  8.3 ps in the flow. Each band cell on a path under 3 ps of setup now
  takes the fastest candidate that keeps 8 ps of hold at its pin. The
  first ECO pass changed 629 band cells for hold and this pass 303 for
  setup.

The testbench runs ``csr`` and ``resets`` now hold the late-field and
core-reset cases. On the previous RTL run ``csr`` ends with 17 errors and
run ``resets`` stops at 40 (Verilator). Both pass on this RTL, as do all
12 runs in both simulators.

3. Results
==========

The layout was built from commit cab0a2c: 35,085 cells, no router
violation, no net over an electrical limit. The flow's own final report
reads setup +8.0 ps at SS and hold +5.4 ps at FF.

``signoff run --only slack,electrical`` on this layout, in a folder of its
own (851 s): 42 of 42 slack items and 13 of 13 electrical items pass. The
worst slack in each mode and corner is listed below in ps.

======  ======  ==========  =========  ==================================================
Mode    Corner  Setup       Hold       Worst end
======  ======  ==========  =========  ==================================================
func    SS      +2.8        +22.1      setup: ``wr_req_data1[950]`` into slice 7
func    TT      +134.4      +14.1      hold: ``rd_req_warp[22]`` into R0
func    FF      +198.0      +0.7       hold: ``wr_req_data0[266]`` into slice 2
shift   SS      +105.6      +27.2      setup: slice 7 ``bist_fail`` into the port
shift   TT      +393.5      +17.2      hold: scan path in the reallocation controller
shift   FF      +539.2      +4.3       hold: grant slot bit 58 into slice 4
======  ======  ==========  =========  ==================================================

Against route-15, setup at SS fell from +14.4 to +2.8 ps and hold at FF
from +3.0 to +0.7 ps (func) and from +5.5 to +4.3 ps (shift). The grant
broadcast reads +32.3 ps at SS in the flow (+42.7 on route-15).

Before the setup pass of the ECO, the same check failed on 51 write data
ends at SS, the worst at -6.6 ps (``wr_req_data0[950]`` into slice 7), with
hold at FF +0.6 ps.

4. Not done
===========

The margins are thin: 2.8 ps of setup at SS and 0.7 ps of hold at FF. A
layout run that widens them was not attempted, because this one passes and
the whole sign-off run of the top takes several hours.
