.. ------------------------------------------------------------------------------
.. nilgai_rf-place-3.rst    Top placement at ten banks, with scan
.. ------------------------------------------------------------------------------

==========================================================
nilgai_rf-place-3: top placement at ten banks, with scan
==========================================================

1. Runs
=======

Three placements were made at ``NUM_BANKS`` = 10 with the slice abstract of
250.83 x 128.25 um. The RTL is that of commit 08f19ad (BIST outputs
registered twice in ``csr_port``, the starvation mark and ``alloc_req_ready``
changes). Synthesis gave 19,020 cells, 3,760 of them registers.

- place-3a used the placeholder timing view of the slice. Its generator wrote
  eight-bank buses, which synthesis refused (SV-025), so the placeholder now
  takes the bank count and outline from the slice's own abstract.
- place-3b swaps 3,715 flops for scan flops and stitches the top's eight
  chains (``scan_in[64]`` to ``scan_in[71]``) by location. The test clock
  divider, the asynchronous reset synchronizers and the 35 register-port
  flops on ``csr_clk`` stay out of the chains. A chain through a ``csr_clk``
  flop crossed into ``clk`` at a scan input, which the func constraints leave
  unbounded, and read -933 ps of hold after the clock tree.
- place-3c keeps the repeaters of slice outputs out of the west fence and
  lets the repairs close every end they can reach. It is timed with the
  slice's own slow Liberty view, which appeared during these runs.

Clocks are ideal in all three.

2. Floorplan
============

The floorplan check passed in every run. Its figures are listed below.

==========================  =====================  ==========================
Figure                      Value                  Limit
==========================  =====================  ==========================
Die                         1024.974 x 326.160 um
Channel between slices      4.914 um               12 um
Spine                       130.41 to 195.75 um
Keep-out                    620.6 to 660.6 um (x)  centre at 5/8 of the die
Control pin window end      94.518 um              95.665 um (slice-local x)
Pins off their edge         0 of 6,513
==========================  =====================  ==========================

The window limit is 5/8 w - p/8 - 29.14 um for slice width w = 250.83 um
and column pitch p = 255.744 um, so the slice's window ends 1.15 um short of
it.

3. Results
==========

The table compares the three placements at the slow corner.

==========================  ==========  ==========  ==========
Figure                      place-3a    place-3b    place-3c
==========================  ==========  ==========  ==========
Slice timing view           placeholder placeholder slice's own
Setup WNS                   -161.2 ps   -182.6 ps   -176.9 ps
Setup TNS                   -9,783 ps   -16,663 ps  -7,452 ps
Stall outputs (DR-8)        +75.0 ps    +44.7 ps    +22.6 ps
Grant broadcast             -52.6 ps    -71.5 ps    +30.8 ps
Hold WNS (ideal clocks)     -13.8 ps    -13.8 ps    -8.9 ps
Cells                       25,454      26,606      26,884
Cell area                   3,173.7 um2 3,540.6 um2 3,755.7 um2
==========================  ==========  ==========  ==========

In place-3c only the request ports' bank computation fails. The worst path
starts at ``wr_req_warp[1]`` and ends at
``u_request_ports.port_same_bank[25]``. It holds 20 gates: the six-bit add of
segment and warp, the modulo by ten, the ten-bit bank one-hot and the
pairwise same-bank compare of the six ports, all in R0 after the 472 ps
input budget.

.. code-block:: text

   input external delay        472.0
   wr_req_warp[1] (in)         482.3
   ... NOR2, 4 x OAI21, BUF, OAI21, NAND2, OA332, AOI211, OA22 ...
   ... NOR2, OA21, NOR2, AO211, BUF, NOR2, BUF, AO22, AO221, OR3 ...
   port_same_bank[25]/D       1057.9   required 881.1   slack -176.9

Repair can't close it, since each gate is already the fastest that fits, so
it is an RTL path: the modulo by a bank count that is no power of two and
the compare across ports would have to move out of R0, or the compare into
R1. The RTL is left as it is here.

In place-3b the trunk's repeaters behind slice outputs had joined the fence,
so a BIST result crossed the spine on one unbuffered wire (188 fF, 1,015 ps
after global routing). place-3c moves them out of the fence and the grant
broadcast passes with ideal clocks.

4. Open points
==============

- The bank computation in R0 misses by 177 ps with ideal clocks.
- The scan swap leaves the 35 ``csr_clk`` flops unscanned until the func
  constraints bound the ``csr_clk`` to ``clk`` direction as well.
