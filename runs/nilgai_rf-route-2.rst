.. ------------------------------------------------------------------------------
.. nilgai_rf-route-2.rst    Top on the new RTL, clock delays and sign-off
.. ------------------------------------------------------------------------------

==================================================================
nilgai_rf-route-2: top on the new RTL, clock delays and sign-off
==================================================================

1. Runs
=======

The top was built again from synthesis on the RTL of commit 5b1abc7, which
holds the residue one-hot bank decode of de74be9 and the arbiter's new mark
rule. Synthesis gave 19,370 cells, 3,748 of them registers. Every stage was
run by its make target, with the slice's own views of its routed database at
the slow and fast corners.

=================  ========  ==================================================
Run                Commit    Change
=================  ========  ==================================================
place-4            53742a6   new RTL; register-port flops in chain 64
place-5            5a5539a   synthesized again with the slice derate below
cts-2, groute-3    53742a6   tree and global route as before
cts-3, groute-4    5a5539a   slice arcs not derated twice, M6-M7 clock trunks,
                             clock delays per slice pair
route-2            5a5539a   detailed route, fill, GDS, views, whole sign-off
route-3            9598d56   tie-off cells of the top chain outputs removed
=================  ========  ==================================================

2. Placement
============

The R0 bank computation still sets the worst path. With ideal clocks and the
472 ps input budget it misses by 162.5 ps in place-4 and 152.6 ps in place-5,
against 176.9 ps in place-3c, in about 18 gates from ``wr_req_reg`` to
``u_request_ports.port_same_bank``. The stall outputs (DR-8) meet with
61.7 ps and the grants with 199.4 ps in place-5.

The 35 ``csr_clk`` flops of the register port now form the tail of chain 64,
behind the core flop ``u_csr_port.rdata_q[0]``. A chain may cross from
``clk`` into ``csr_clk``, where the func constraints bound every path by one
core period, but never back. The tail is ordered by distance from
``csr_rdata_q[0]`` and may not end on a synchronizer's first stage (it ends
on ``csr_ack_q`` in route-3), and ``scan_out[64]`` is timed against
``csr_clk``. The floorplan check of place-4 reads:

.. code-block:: text

   top.scan_chains     PASS  8 chains, 3738 flops, longest 499 (limit 500)
   top.scan_coverage   PASS  3738 of 3738 scan flops on a chain, 0 flops without scan
   top.scan_chain_ends PASS  8 chains checked, 0 end on a synchronizer first stage

3. Clock tree
=============

The tree reaches the slice clock pins at about 680 ps and the top's
registers at a mean of 1,067 ps (slow corner, at the tree). The far pair's
trunk from ``u_slice_mux3`` to slice 3 is five BUFx12f stages of 125 um at
68 ps each, and the near pairs are padded to match. The top's registers
then sit about 390 ps behind the slice pins, because the write data, slice
scan inputs and read data run straight between the pins and the slices and
their hold needs the top's reference that late. The slice's view asks for
this with hold arcs of 326 ps on ``wr_data`` and a clock-to-output of 469 ps
on ``rd_data`` at the slow corner.

Three faults in how the insertion was judged were found.

- The slice's views were written with the slice's own 5% derates, so their
  clock tree figures (322 ps early, 435 ps late) and every delay arc already
  carry them. The top derated them again. The top now sets a derate of 1.0
  on the ``rf_slice`` cell, which the configuration excuses under
  ``depth_derates``. Read data hold at slices 3 and 7 went from -63 to
  -30 ps at the tree.
- The constraints are read again behind the tree, and with them the
  platform's clock wire value of 51 ohm/um, so the balance step and the tree
  repairs priced the trunks about 2.6 times too resistive. Clock wires are
  now estimated as M6 after the tree too.
- The balance step looked only at the write data and scan inputs. It now sets
  the delay ahead of ``u_core_mux`` and a delay behind each slice pair's mux
  together, from seven margins per pair (write data hold at both corners,
  read data hold at both corners, write data setup, grant setup and
  returned-slot setup), at the tree and again at global route.

Other ideas were tried on the same placement and judged at global route
(slow corner unless marked).

========================================  ========  ========  ========  ========
Variant                                   Setup     Hold      Hold fast Grant
========================================  ========  ========  ========  ========
As before (cts-2, groute-3)               -306.6    -69.7     -53.9     -59.4
Trunks on M6-M7, no new balance           -296.6    -121.8    -37.7     -119.3
Buffer at the clk pin, trunks on M6-M7    -299.5    -126.7    -43.3     -128.7
cts-3, groute-4                           -274.5    -75.2     -25.3     -127.6
========================================  ========  ========  ========  ========

Clocking the 840 grant registers one tree level early was judged at the
tree. It loaded the buffers of that level and put the mean arrival 47 ps
later (1128.8 ps), so the grants lost 75 ps and it was dropped. A buffer at
the clk pin changed the tree's latency by under 5 ps. The M6-M7 trunks alone
moved the far slices' clock earlier against the top's registers, which
pays only once the delays are set again at global route.

The straight paths cannot all be met by clock delay alone. At slices 3 and 7
the write data hold at the fast corner wants the top's registers later and
the read data hold at the slow corner wants them earlier, and the margins
that remain at global route (-11.7 ps and -76.1 ps) add up to less than
zero at every split. The returned slots and BIST results of the same pair
(-84.2 ps at global route) keep the pair's clock from moving later.

4. Results
==========

The table gives the flow's own figures of route-2, with extracted
parasitics, against nilgai_rf-route-1.

==========================  ==============  ==============
Figure                      route-1         route-2
==========================  ==============  ==============
Setup WNS, slow             -319.4 ps       -272.8 ps
Setup WNS, fast             +42.4 ps        +58.3 ps
Setup TNS                   -34,691 ps      -41,592 ps
Hold WNS, slow              -77.0 ps        -84.8 ps
Hold WNS, fast              -36.4 ps        -20.3 ps
Stall outputs, slow         +10.9 ps        +62.7 ps
Grant broadcast, slow       -56.7 ps        -48.6 ps
Mean arrival, slow / fast   --              1046.6 / 542.8 ps
Slice clock pins, slow      --              598.9 to 654.9 ps
Cells                       30,050          28,990
Router violations           0               0
==========================  ==============  ==============

Detailed routing took 11 minutes on eight threads. The worst setup path is
still the R0 bank computation. The worst hold paths are ``rd_rsp_data``
from slices 3 and 7 at the slow corner. The grants to slices 3 and 7 read
-127.6 ps after global route and -48.6 ps after extraction, so the delays
set at global route need not be the best for the routed trunks. An ECO
stage that sets them again from extraction was run on ``5_route.odb`` in a
scratch folder. It found pair 3 held between its read data hold (-84.8 ps)
and its returned-slot setup (-51.1 ps), changed nothing and was not added
to the flow.

5. Sign-off
===========

The whole sign-off of route-2 started once the slice's whole run had ended
(its verdict was FAIL). DRC cuts the top into 680 windows, and 66 of them
had been checked after 40 minutes, so the run was stopped after 70 minutes
without a verdict rather than hold the machine's one whole run for hours.
The checks that had ended are listed below.

================  ======  ==========================================================
Check             Result  Items
================  ======  ==========================================================
lock, size        PASS
design            PASS    14 of 14
equiv             PASS    6 of 6 (852 s)
crossings         PASS    10 of 10
rtl, placement    PASS    6 of 6, 4 of 4
coverage, bench   PASS    3 of 3, 16 of 16
lvs               PASS    7 of 7
structure         FAIL    4 of 6: unread_input, drivers
gatesim           FAIL    20 of 22: ``test=conflicts`` from the all-ones start
antenna           N/A     the kit has no antenna rules
================  ======  ==========================================================

The structure check failed on two items:

.. code-block:: text

   fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": csr_wdata[10], ...
   fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[64], ...

Synthesis drove the tied-off outputs ``scan_out[64]`` to ``[71]`` through
eight buffers from one tie cell. Stitching moved each port onto its chain
but left the buffer on a net of the port's name, so the netlist showed two
drivers on every port. The placement stage now removes those nine cells
(commit 9598d56). The 31 write data bits that no register reads are listed
in the configuration with their reason.

The gate simulation fails exactly as the slice's does, on both netlists,
which equivalence proves equal to the RTL:

.. code-block:: text

   ERROR cycle 1656: arbitration differs from the rotating priority and mark:
   port 2 bank 4 rules 1000 stall 0; port 3 bank 4 rules 1000 stall 1; ...

The timing tables of three corners had been written by then:

.. code-block:: text

   func  SS  worst max -0.265943   u_request_ports.port_same_bank[29]$_DFF_P_/D  from wr_req_reg[11]
   func  SS  worst min -0.002636   u_request_ports.port_bank[9]$_DFF_P_/D        from rd_req_reg[2]
   func  FF  worst max +0.059430   u_request_ports.port_same_bank[29]$_DFF_P_/D  from wr_req_reg[11]
   func  FF  worst min -0.029600   u_slice6/wr_data0[126]                        from wr_req_data0[894]
   shift SS  worst max -0.563288   scan_out[24]                                  from u_slice3/scan_out[0]
   shift SS  worst min -0.334442   u_slice4/wr_data0[126]                        from wr_req_data0[638]

Sign-off's func hold at the slow corner is far better than the flow's own
-84.8 ps. In shift the tester window counts from ``test_ph0_out``, which
leaves its pin well ahead of the slices' registers: their pins sit about
0.65 ns down the top's tree and the registers 0.3 to 0.4 ns further inside.
The flow times func alone, so shift was never repaired.

route-3 is the database that the make targets now build, with the nine
cells removed. Placement and everything after it moved, and its extracted
figures are a little worse than route-2's: setup -281.2 ps, hold -92.8 ps
slow and -30.6 ps fast, stall +21.4 ps and grants -77.9 ps. Router
violations are 0 again. ``signoff run --only structure`` on route-3, with
the write data bits listed, reads:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 107 s
           note: unread inputs that are listed: 31

6. Open points
==============

- R0 bank computation: -266 ps at sign-off (RTL). About 100 ps of it is
  the 5% derate on the 1.04 ns clock arrival that the input budget counts
  from.
- Straight slice paths: the write data hold at the fast corner and the read
  data hold at the slow corner of slices 3 and 7 cannot both be met by clock
  delay. A register stage in the top, or less clock insertion inside the
  slice, would widen the window.
- Grants and returned slots of slices 3 and 7 miss setup at the slow corner
  in the flow's timing (-49 to -78 ps grants), in opposite directions along
  the same trunk.
- Shift mode: the tester window and the slices' shift phases (hold -334 ps,
  setup -563 ps), never repaired by the flow.
- DRC and the rest of the whole sign-off (timing at TT, power, IR,
  routing) had not ended when the run was stopped, so there is no verdict.
  A whole top run needs several hours for DRC alone at the present window
  count.
- The top's levels check cannot pass while the slice's whole run fails.
