.. ------------------------------------------------------------------------------
.. nilgai_rf-route-4.rst    Routed top with SLVT and the R1 compares, sign-off
.. ------------------------------------------------------------------------------

=========================================================
nilgai_rf-route-4: routed top with the new R0 and sign-off
=========================================================

1. Runs
=======

The top was built by its make targets from synthesis to GDS on commit
5ed8e70: the RTL of commit 597f832 (bank hold and pairwise matches in R1,
parallel range check), synthesis with the port budgets and 200 ps of margin
on the request inputs, and SLVT cells. Synthesis gave about 20,700 cells.
Detailed routing took 11.5 minutes on eight threads and ended with no
violation.

=================  =========  =========  =========  =========  ==========
Stage              WNS SS     Hold SS    Hold FF    Stall      Grants
=================  =========  =========  =========  =========  ==========
place-7 (ideal)    +38.3      -8.1       (n/a)      +80.7      +218.9
cts-4              -20.0      -67.3      -35.8      +43.3      +40.9
groute-5           -34.1      -49.1      -27.8      +43.4      -34.1
route-4 (flow)     -43.0      -69.9      -16.0      +50.4      +33.6
route-4 sign-off   -19.8      -9.7       -21.6      +81.5      +42.1
=================  =========  =========  =========  =========  ==========

All figures are in ps. The flow's own figures come from sessions with both
corners loaded and constraints read before any wire (DR-31), and sign-off's
are the ones that count.

2. Sign-off timing
==================

``signoff run --only slack,clocks,electrical,constrained,sdc`` on route-4
reads, at SS and FF in func:

.. code-block:: text

   fail setup/func/SS: -0.019824 ns, wr_req_data1[988] to u_slice7/wr_data1[92]; 130 of 11241 endpoints miss
   fail hold/func/SS:  -0.009669 ns, wr_req_reg[10] to u_request_ports.port_bank[54]$_DFF_P_/D; 8 of 11238 endpoints miss
   fail hold/func/TT:  -0.008546 ns, wr_req_data0[126] to u_slice0/wr_data0[126]; 26 of 11238 endpoints miss
   fail hold/func/FF:  -0.021565 ns, wr_req_data0[510] to u_slice3/wr_data0[126]; 343 of 11238 endpoints miss

The R0 request logic now misses by 17.4 ps (setup, ``port_range_ok[4]``)
and 9.7 ps (hold at SS), against 265.9 ps in route-2. The stall outputs
meet with 81.5 ps and the grants with 42.1 ps. The rest of the setup misses
are the write data that runs straight into slices 2, 3, 6 and 7.

The straight write data windows are listed below for each slice pair, from
sign-off's tables (worst setup at SS and hold at FF, ps).

=====  ==============  ===========  ========================================
Pair   Setup at SS     Hold at FF   Best balance by the pair's clock
=====  ==============  ===========  ========================================
0, 4   +21.5           -15.1        -2.9
1, 5   +23.0           -14.6        -2.1
2, 6   -1.9            -13.9        -9.9
3, 7   -19.8           -21.6        -21.0
=====  ==============  ===========  ========================================

A buffer behind a pair's clock mux moves its slices by about 39 ps at SS
and 20 ps at FF, so the clocks cannot close these windows. The top's
registers sit about 0.45 ns behind the slices' clock pins, and that
difference scales with the corner.

3. Electrical
=============

.. code-block:: text

   fail slew/func/SS: 70 pins over; worst u_slice7/scan_en 1.986 ns (at most 0.3161)
   fail port_buffers: 6345 ports meet logic with no buffer or pad between

The scan enable reaches slices 3 and 7 through an unbuffered branch, and the
scan enables of the top's port flops reach up to 0.38 ns. The scan enable
is constant in both modes, so the repairs do not see its slew. The data
ports run straight to the slices with no buffer (DR-32).

4. A repair of the routed top, not kept
=======================================

A scripted repair of the routed database at the slow corner alone found
1,548 hold misses and resized or moved 8,695 cells, where sign-off sees
eight. The flow's constraints are read before any wire, so the port
budgets count from another reference register than sign-off's (DR-31). The
repair was stopped before its detailed route and is not part of the flow.
Reading the constraints after the wires in the tree and global route
stages, in a scratch copy, made the flow's own grant and stall figures at
global route worse (-82.3 and +3.0 ps), so the balance of the slice pairs
needs rework before that change is made.

5. Whole sign-off
=================

``signoff run signoff/nilgai_rf.toml -j 15 --record`` was started on
route-4 at 00:43 on commit 3123bef, after the slice's whole run had passed
(run rf_slice-signoff-2). The checks below had ended after 112 minutes,
with DRC on 680 of the die's 3,399 windows in 79 minutes on 15 KLayout
processes::

    PASS  lock, size, design, structure, equiv, bench, placement, coverage,
          rtl, gatesim, mutants, lvs, grid, drc, macros, power, parasitics,
          corners
    FAIL  crossings    9 of 10 items passed
    OPEN  electrical   6 of 13 items passed
    OPEN  slack        37 of 42 items passed
    FAIL  ir           0 of 2 items passed

The top's mutants caught 28 of 30 (all) and 18 of 20 (control), and gate
simulation passed on both netlists from every start. The new failures are
listed below.

.. code-block:: text

   fail reset/rst_n: rst_n to u_bank_arbiter.blocked_q[0]: stage 1 of 2 (u_bank_arbiter.blocked_q[0])
        must feed one flip-flop of its own clock and nothing else ... and 1989 more
   fail drop/VDD: 3.2459 % (at most 1.4), 22.7 mV at u_slice3 (896.319, 276.007)
   fail drop/VSS: 4.1123 % (at most 1.4), 28.8 mV at u_slice3 (896.319, 274.665)

Synthesis mapped the test-mode bypass of the core reset synchronizer,
``test_mode ? rst_n : stage_q[1]``, into an OA222 with the consensus term
``!rst_n | stage_q[1]``. Its function while ``test_mode`` is 0 is the
synchronizer's output, but the term leaves ``rst_n`` a structural path
around the synchronizer to every register with a synchronous reset. The
bypass needs an instantiated mux cell, as the clock muxes have.

Sign-off charges each slice with the 74.9 mW of its own run, 615 mW in all,
and feeds the slices' M6 straps through the top's mesh from the bumps. The
drop at slice 3's pins is 3.25% and 4.11%, where the project's own drop run,
which took 268 mW, read 1.15% and 1.48% for the top's share. The top's mesh
and its vias to the slices need more metal or more bumps.

In shift, only the BIST result of slice 7 into the register port misses
(setup -55.6 ps at SS), now that every pin has a tester window on the edge
of ``test_ph0_out`` that suits its phase. Every miss stands in
``signoff/pending``. The timing audits of the clocks, sdc, constrained and
exceptions checks had not ended when this record was written.
