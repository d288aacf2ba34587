.. ------------------------------------------------------------------------------
.. nilgai_rf-place-1.rst    First top floorplan and global placement
.. ------------------------------------------------------------------------------

====================================
nilgai_rf-place-1: top, placement
====================================

1. Run
======

The top RTL was synthesized at the SS corner with RVT and LVT cells, with
``rf_slice`` as a black box, and placed with
``make -f flow/nilgai_rf.mk top-place top-bumps top-check`` (flow of commit
bd35730). The RTL was that of the working tree, which differed from commit
2e321e6 in five top units. The constraints were
``constraints/nilgai_rf/func.sdc``. The slice abstract was the slice flow's
``build/rf_slice/rf_slice.lef`` (199.8 x 129.6 um). No slice timing view
existed yet, so the slice was timed by the placeholder view of
``flow/scripts/top_abstract.py`` (50 ps setup on grant and write data pins,
260 ps plus 1 ps/fF from clock to outputs). Every slack below that involves a
slice pin is therefore an estimate. Clocks are ideal.

2. Floorplan
============

The floorplan script derives the die from the slice abstract. The table
gives the resulting sizes.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             818.424 x 324.000 um
Slice columns                   203.904 um pitch, channels 4.104 um
North row (slices 0 to 3)       y 192.240, R0
South row (slices 4 to 7)       y 2.160, MX
Spine                           y 131.760 to 192.240, 60.48 um wide
Keep-out                        (491.515 142.000) to (531.515 182.000)
Top logic fence                 x 0 to 72.576 in the spine, 15,353 cells
Trunk cells (outside fence)     694
Control pin window limit        70.251 um of slice-local x
==============================  ==========================================

The spine holds the 40 um keep-out and a band on either side for half the
grant trunk. With 246 control nets per slice, half of them in each band on
M4 and M6 at half occupancy and 1.5 times that for repeaters, each band
needs 10.1 um, so the spine is 60.48 um (224 rows). The keep-out carries a
placement blockage and routing blockages on M1 to M7. The grid's M5 to M7
straps stop at it and M8 and M9 pass over it.

The pin window limit follows from the keep-out's west edge, less 10 um, less
the x of slices 2 and 6 (411.264 um). In terms of the slice width w and the
column pitch p it is w * 5/8 - p/8 - 29.14 um, with the 3.456 um edge margin.

3. Results
==========

The table gives the figures of ``build/nilgai_rf/2_place.odb``.

================================  =========================================
Figure                            Value
================================  =========================================
Synthesized cells                 15,931 (2,949 registers), 2,177 um2
Placed cells                      20,193, 2,597 um2 (taps excluded)
Setup WNS / TNS at SS             -273.2 ps / -30,843 ps (132 endpoints)
Stall outputs                     +9.9 ps
Grant broadcast, farthest slice   +9.6 ps
Hold WNS (ideal clocks)           -13.8 ps
Supply bumps                      48 VDD, 48 VSS, 96 feed points each
Run time                          synthesis 15 s, floorplan 25 s,
                                  placement 30 s
================================  =========================================

The stall path runs from the map operation's bank register through the
bank-held check and the conflict priority to the pin, 13 cells:

.. code-block:: text

   u_realloc_ctrl.map_bank[2]/QN   61.3
   ... OA331, NAND3, OA33, AO31, AO331 ...
   rd_req_stall[1]                528.2   required 538.0   slack +9.9

The grant broadcast from ``u_grant_bcast.g_column[3].slot_q[47]`` at the west
end reaches ``u_slice3/grt_slot[47]`` and ``u_slice7`` through 11 inverters
in 855 ps, slack +9.6 ps.

All 132 failing endpoints but one capture slice BIST results in the register
port: ``u_csr_port.bist_state_q`` (-273.2 ps, from ``u_slice7/bist_done``),
``u_csr_port.bist_fail_q`` (-241.7 ps, from the east slices'
``bist_fail``) and ``bist_complete_q``. These registers sample the slices'
outputs every cycle across about 600 um of spine after a 275 ps clock to
output. On the worst path, 513 ps lie on one wire from the buffer at the
slice pin to the first repeater at the west end, which the repairs did not
cut. The one other endpoint is ``u_request_ports.port_range_ok[4]`` at
-12.0 ps.

4. Changes during the run
=========================

==========================================  ==========  ==========  ==========
Step                                        WNS (ps)    Stall (ps)  Grant (ps)
==========================================  ==========  ==========  ==========
All new repair cells left out of the fence  -1532.3     -1476.3     -98.4
Fence membership by connectivity            -703.7      +20.5       +80.8
Placeholder outputs with load-dependent     -366.5      +9.8        +113.9
delay, spine nets kept to M6 and M7
Buffers at the slice output pins            -282.9      +9.9        +38.8
Second wire-length repair after setup       -273.2      +9.9        +9.6
==========================================  ==========  ==========  ==========

The first fence held every synthesized cell, and setup repair's new cells
were then pushed out of it, so that rebuilt stall logic zigzagged between
x = 35 and x = 150 um. The fence is now rebuilt from connectivity after every
repair: gates between the last register and a slice input pin form the
trunk and stay outside it, all others are members.

5. Checks
=========

``top_floorplan_check.py`` fails this run on the control pin window: the
slice's control pins end at 84.834 um of local x, 14.6 um past the
70.251 um limit as seen from slices 2 and 6. Its other checks (rows, channels,
keep-out placement and routing blockages, M8 and M9 free, no cell inside,
pin edges) pass. The stage check of untimed endpoints failed once on the
placeholder view when it gave the slices' ``scan_in`` a setup check (64
endpoints), and ``top_bumps.py`` failed once on straps it could not parse.

6. Open points
==============

- The slice's control pin window must end at or before 70.25 um.
- The BIST result capture from the far slices does not meet one cycle.
- Slice timing rests on a placeholder view. Global routing, the clock tree
  and hold repair were not run.
