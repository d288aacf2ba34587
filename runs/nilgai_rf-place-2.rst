.. ------------------------------------------------------------------------------
.. nilgai_rf-place-2.rst    Top placement with routing layers held to M7
.. ------------------------------------------------------------------------------

==================================================
nilgai_rf-place-2: top, placement on M2 to M7
==================================================

1. Run
======

The flow of commit 7353410 holds the top's signal routing to M2 to M7 from
the floorplan on. The RTL was that of commit c52e11c with an edited
``grant_bcast`` from the working tree (checked against the synthesis
stamp's sums), and it synthesized to 16,075 cells (3,012 registers). The die, spine, keep-out and pins came out as in
nilgai_rf-place-1. The slice was again timed by the placeholder view, so
slacks at slice pins are estimates. Clocks are ideal.

2. Results
==========

The table compares the two runs.

================================  ================  ================
Figure                            place-1           place-2
================================  ================  ================
Setup WNS at SS                   -273.2 ps         -63.0 ps
Setup TNS at SS                   -30,843 ps        -5,440 ps
Failing endpoints                 132               129
Stall outputs                     +9.9 ps           +72.6 ps
Grant broadcast                   +9.6 ps           +49.7 ps
Hold WNS (ideal clocks)           -13.8 ps          -13.8 ps
Placed cells                      20,193            20,431
================================  ================  ================

The RTL change and the layer setting came together, so the gain is not
split between them.
Every failing endpoint still captures slice BIST results in the register
port (126 ``bist_fail_q``, 2 ``bist_state_q``, ``bist_complete_q``). The
worst path starts at ``u_slice3/bist_done`` (275 ps clock to output) and
loses 320 ps on the one wire from the buffer at the slice pin to the first
repeater at the west end:

.. code-block:: text

   u_slice3/bist_done            274.7
   spine_out439/Y                334.0
   rebuffer3183/Y                653.8
   ... 9 inverters, OR4, OR5, OR4 ...
   u_csr_port.bist_state_q/D     slack -63.0

3. Open points
==============

- The goal of -47 ps is missed by the BIST result capture alone. The paths
  need a repeater on the long wire after the slice pin, or a register stage
  at each column, or a written timing exception with its proof.
- The control pin window check still fails (84.834 um against 70.251 um).
