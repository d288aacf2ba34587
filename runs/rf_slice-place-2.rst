.. ------------------------------------------------------------------------------
.. rf_slice-place-2.rst    Slice placement at ten banks
.. ------------------------------------------------------------------------------

=====================================
rf_slice-place-2: ten banks, placement
=====================================

1. Run
======

The bank count was raised to ten after the first synthesis count, and the
slice was placed again with ``make -f flow/rf_slice.mk ci-slice`` at commit
f18c002, with ``constraints/rf_slice/func.sdc`` (943 ps, 28 ps of setup
uncertainty, 5% derates and 10% on the macros). Clocks are ideal.

2. Cause and fix
================

The first run at ten banks gave a WNS of -37.8 ps. The derived channel had
shrunk to 16.15 um, and after both 1.08 um halos its rows were under the
14 um row minimum, so every channel row was dropped and no cell could sit
beside the bank pins (276 endcaps against 3,662 afterwards). The outline now
holds the channel above the row minimum plus both halos (16.66 um).

The worst paths then ran from the BIST fill data register to the write data
pins of the far banks, where one register drives the write multiplexer of
all ten banks:

.. code-block:: text

   u_mbist.fill_bank_data -> INV -> AND2 -> BUF (14) -> BUF (24) -> AO21
     -> BUF -> BUF -> BUF -> AO32 -> g_bank[8].u_bank.u_macro/wd_in[19]
   arrival 901.2 ps, required 865.0 ps, slack -36.2 ps

Setup repair after the fanout repair removed 617 buffers, added 327 and
resized 3,553 cells, which closed these paths. The table compares the runs.

==============================  ==========  ==========  ===============
Run                             WNS (ps)    TNS (ps)    Utilization
==============================  ==========  ==========  ===============
Channel rows dropped            -37.8       -291.1      52.7%
Channel rows kept               -36.2       -118.4      52.4%
With setup repair               +99.5       0.0         52.4%
==============================  ==========  ==========  ===============

3. Results
==========

The table below gives the figures of the placed database.

================================  =========================================
Figure                            Value
================================  =========================================
Synthesized cells                 10,384 (2,190 registers), 1,478.4 um2
Outline                           250.83 x 128.25 um
Channel, control and data strip   16.66, 17.01 and 27.24 um
Placed cells                      12,418 (12,298 RVT, 120 LVT, no SLVT)
Taps                              4,362
Utilization                       52.4%
Setup WNS / TNS at SS             +99.5 ps / 0 ps
Hold WNS (ideal clocks)           -5.7 ps
Scan chains                       8 chains of 274 flops
Equivalence, placed netlist       proved
Sign-off early run                PARTIAL, with lock, placement (taps),
                                  sdc, constrained and exceptions passed
Run time                          synthesis 3 s, floorplan 2 s, placement
                                  30 s, checks 2 s, equivalence 7 s
================================  =========================================

The worst paths are now the BIST status outputs, whose budget is 265 ps
inside the slice:

.. code-block:: text

   u_mbist.state[1]       -> bist_done      +99.5 ps
   u_mbist.bist_fail[7]   -> bist_fail[7]  +100.6 ps
   u_mbist.bist_fail[8]   -> bist_fail[8]  +103.1 ps

The worst path of each budgeted stage is given below.

==================================  ==========
Path                                Slack
==================================  ==========
Map macro to bank address (R4)      +374.9 ps
Bank to read data register (R5)     +306.1 ps
Grant pin to grant register         +182.1 ps
Write data pin to first register    +257.3 ps
Read data register to pin           +175.9 ps
Map return register to pin          +236.0 ps
==================================  ==========

4. Open points
==============

- The control pin window ended at 85 um of slice x in this run, past the
  70.25 um limit that the top's first placement gave for the 199.8 um slice.
  The run rf_slice-place-3 moves it.
- Global routing, hold repair and the clock tree were not run.
