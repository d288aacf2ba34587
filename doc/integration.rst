.. ------------------------------------------------------------------
.. integration.rst      Nilgai-RF outline, pins, sequences and hand-off views
.. ------------------------------------------------------------------

===========================
Nilgai-RF Integration Notes
===========================

1. Block
--------

Nilgai-RF (``nilgai_rf``) is the vector register file of one streaming
multiprocessor, and every multiprocessor of the chip places one. It is
delivered as a hardened top level that contains eight placements of the
hardened slice ``rf_slice``. The block is built with ten banks per slice
and holds 320 KB. The chip sees only the top level. Its ports and their
behaviour are specified in the Nilgai-RF Interface, and its sizes, budgets
and floorplan in the Nilgai-RF Specification.

The outline below is that of the routed top (run nilgai_rf-route-16), built
around the routed slice of 251.262 x 128.25 um. The power figures rest on
the planned macro power and are estimates. The hand-off LEF and the
sign-off reports of a build carry the final figures.

The block is not yet signed off. The slice passes sign-off (run
rf_slice-signoff-5). The routed top meets setup and hold in both modes at
every corner and passes sign-off's electrical checks (section 8). The open
items are listed in the Nilgai-RF Specification, section 13.

2. Outline and pins
-------------------

The outline is 1,025.406 x 326.160 um. Slices 0 to 3 (lanes 0 to 15) form
the north row and slices 4 to 7 (lanes 16 to 31) the south row, with the
spine between them. Each data pin lies on the die edge next to the slice
that serves its lanes. The pin edges are listed below.

=====  =====  ==============================================================
Edge   Pins   Ports
=====  =====  ==============================================================
West   240    ``rst_n``, all ``rd_req_*``, ``rd_rsp_valid``, ``rd_rsp_error``, ``wr_req_valid``, ``wr_req_warp``, ``wr_req_reg``, ``wr_req_ready``, ``wr_req_stall``, all ``alloc_*`` and ``csr_*``, ``test_clk``, ``test_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[71:64]``, ``scan_out[71:64]``, ``test_ph0_out``
North  3,137  ``clk``, bits [511:0] of ``rd_rsp_data0..3`` and ``wr_req_data0, 1``, ``scan_in[31:0]`` and ``scan_out[31:0]``
South  3,136  Bits [1023:512] of ``rd_rsp_data0..3`` and ``wr_req_data0, 1``, ``scan_in[63:32]`` and ``scan_out[63:32]``
East   0
=====  =====  ==============================================================

The block routes signals on M1 to M7 and its power mesh on M8 and M9, so no
chip wiring can cross it. The north and south data buses should be driven
and received by the operand collectors and the writeback logic placed along
those edges.

3. Clocks
---------

The block takes three clocks, asynchronous to each other. ``csr_clk`` and
``test_clk`` enter on the west edge. ``clk`` enters on the north edge on M7
at x = 388.816 um, over slice 1 and midway between the clock pins of slice
columns 0 and 3, where the root of its tree stands. The clocks are listed
below.

==============  ==========  ===============================================
Clock           Period      Source
==============  ==========  ===============================================
``clk``         0.943 ns    Core clock of the multiprocessor
``csr_clk``     10 ns       Clock of the chip's configuration register bus
``test_clk``    1.25 ns     Test clock from the chip's test controller
==============  ==========  ===============================================

The block divides ``test_clk`` by four into the shift phases ``shift_ph0``
to ``shift_ph3`` (5 ns, rising edges 1.25 ns apart). Slices k and k+4 shift
on phase k and the top's own registers on phase 0. The divider starts on one
``test_clk`` edge or the next after ``test_rst_n`` is released, so the
tester takes the phase from ``test_ph0_out``, which carries ``shift_ph0`` to
a west pin. Each pin changes or is strobed on the edge of ``test_ph0_out``
that suits the phase behind it (Nilgai-RF Interface, section 8).

4. Resets and sequences
-----------------------

Each clock has its own active-low reset (``rst_n``, ``csr_rst_n`` and
``test_rst_n``). Each is asserted asynchronously and released through two
synchronizer stages on its own clock. A reset reaches every flop of its
domain within four rising edges of its clock, which is therefore the
shortest reset pulse. The sequences below are required.

Start in functional mode:

1. Run all three clocks with ``test_mode`` and ``scan_en`` at 0.
2. Assert all three resets for at least four rising edges of each clock,
   then release them in any order.
3. Wait for ``rd_req_ready`` or for bit 0 of ``STATUS``. The ports open 73
   ``clk`` cycles after the internal release of ``rst_n``, which is the
   second rising edge of ``clk`` after ``rst_n`` rises, so ``rd_req_ready``
   is first 1 after the 75th rising edge.

Enter scan shift:

1. Stop the clocks or assert all three resets.
2. Set ``test_mode`` and ``scan_en`` to 1.
3. Run ``test_clk`` with ``test_rst_n`` released, and align the tester to
   ``test_ph0_out``.

Leave scan shift:

1. With all three clocks running, assert ``rst_n``, ``csr_rst_n`` and
   ``test_rst_n``.
2. Set ``scan_en`` and then ``test_mode`` to 0.
3. Hold the resets for at least four further rising edges of each clock,
   then release them.

This order is required because the scan flops have no asynchronous reset
and keep the shifted data until a reset is clocked in.

Run BIST through the register port by writing 1 to bit 0 of ``BIST_CTRL``,
then poll ``STATUS`` until bit 2 is 0. Bit 4 is then 1, and bit 5 and the
``BIST_FAIL[s]`` registers give the result. BIST takes about 2,650 ``clk`` cycles
(2.5 us), and the register file's contents and allocation are lost. The
request ports are not ready while it runs.

5. Power
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domains. Both are pins on the M9 mesh that covers the whole block. The
chip's ``VDD`` and ``VSS`` bumps must alternate on a 50 um pitch over the
block, which gives about 20 x 6 bump sites on the outline. The
block's static drop is measured from these bumps, so the drop in the
package and the bumps belongs to the chip.

The macro power in the conflict-free workload is about 134.4 mW, an estimate
built from 2.5 mW for each ``fakeram_256x128`` and 0.3 mW for each
``fakeram7_64x28`` accessed in every cycle. The power of the cells and
clock trees comes from the sign-off power run of a build. In scan shift the
macros are disabled and the power comes from the flops and clock trees of
all four phases.

6. Keep-out
-----------

The block leaves a 40 x 40 um area free for the multiprocessor's thermal
diode and process monitor. It is centred on the spine's centre line, 5/8 of
the die width from the west edge, at (640.879, 163.08) um from the block's
lower left corner. It holds no cells of the block and no
block routing on M1 to M7. The block's M8 and M9 power mesh passes over it.
The diode, the monitor and their wiring are placed by the chip. The block
leaves no routing path from the keep-out to its edge, so the way these
devices connect must be settled with chip integration.

7. Hand-off views
-----------------

``make handoff`` builds the stream and views of both levels and gathers them
into ``build/handoff/``, one folder per level. It fails if any view is
missing. Each level's ``MANIFEST.txt`` lists every view with its size in
bytes, its SHA-256, the build file it was copied from, the layout run
(``RUN=...`` on the make line) and the commit. The text views begin with the
project's own header line in place of the writing program's, so that a view
rebuilt from the same layout is byte for byte the same. The slice's
abstract is committed under ``views/`` and sign-off compares it with the
hand-off copy; the other views are too large to commit (top abstract
1.1 MB, Liberty 2.7 MB a corner for the slice and 14 MB for the top). The
views are listed below.

=======  ===========================================  ===========================================
View     Slice (``rf_slice/``)                        Top (``nilgai_rf/``)
=======  ===========================================  ===========================================
GDS      ``rf_slice.gds``                             ``nilgai_rf.gds``, with the slices' layout
LEF      ``rf_slice.lef``                             ``nilgai_rf.lef``
Liberty  ``rf_slice_slow.lib``, ``_typ``, ``_fast``   ``nilgai_rf_slow.lib``, ``_typ``, ``_fast``
Netlist  ``rf_slice.v``                               ``nilgai_rf.v``
SPEF     ``rf_slice_slow.spef``, ``_typ``, ``_fast``  ``nilgai_rf.spef``
SDC      ``rf_slice_func.sdc``, ``_shift``            ``nilgai_rf_func.sdc``, ``_shift``
=======  ===========================================  ===========================================

The top's GDS contains the layout of the eight slices, streamed in from the
slice's own GDS. The stream step fails if a slice cell is still empty. The
top has one SPEF from its final extraction. Its SDC is the one written with
its views, or the project's own constraints where the flow has written none.
The LEF is the abstract with outline, pins and obstructions, and the netlist
is the Verilog of the routed design.

The corners are slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V) and typical
(TT, 0.70 V). Each Liberty view is written in a session with one corner
loaded, from constraints without the ports' driving cell. The kit has one
set of extraction rules, so the slice's three SPEF files are one extraction
under three names.

``make handoff-readback`` reads the views back as an integrator would: each
abstract against its GDS in KLayout (outline, and every pin rectangle on
metal of its layer with its label), and each slow Liberty view in OpenSTA
beside the level's final netlist and slow SPEF (same pins and directions,
every loaded driver annotated). On route-16 both levels pass (record
``runs/handoff-2.rst``). The top's 31 pins ``csr_wdata[31:1]`` reach no
logic, since the register port reads only bit 0 of the write data; they
have their pin shape and no wire.

8. Results
----------

The slice's figures come from its whole sign-off run rf_slice-signoff-5 and
the top's from sign-off's timing of route-16 (run nilgai_rf-route-16),
both with extracted parasitics and 5% derates on every cell, the slices'
timing views at the top included. The worst slack in each mode and corner
is listed below in ps.

======  ======  ==========  =========  ==========  =========
Mode    Corner  Slice       Slice      Top         Top
                setup       hold       setup       hold
======  ======  ==========  =========  ==========  =========
func    SS      +46.3       +37.4      +2.8        +22.1
func    TT      +121.8      +19.5      +134.4      +14.1
func    FF      +158.8      +8.2       +198.0      +0.7
shift   SS      +175.6      +37.4      +105.6      +27.2
shift   TT      +282.0      +19.5      +393.5      +17.2
shift   FF      +340.7      +8.2       +539.2      +4.3
======  ======  ==========  =========  ==========  =========

The top's closest ends are the straight write data into slice 2 (hold at
FF) and into slice 7 (setup at SS) in func, and one grant slot bit into
slice 4 (hold at FF) in shift.

The static drop of each level is listed below as a share of the supply.
Sign-off reads each level at its workload's power. The project's own drop
run (``make -f scripts/checks/checks.mk ir``) reads both modes on the same
grid and sums the levels at 1.25 times the power against the 3% limit.

======================  =========  =========  ==========================
Figure                  VDD        VSS        Run
======================  =========  =========  ==========================
Slice, sign-off, func   0.66%      0.65%      rf_slice-signoff-6
Top, sign-off, func     1.30%      1.26%      nilgai_rf-signoff-4
Slice, own, func        0.35%      0.32%      own-checks-6 (route-16)
Top, own, func          0.99%      0.84%      own-checks-6 (route-16)
Sum, own, func, 1.25x   1.67%      1.45%      own-checks-6 (route-16)
Slice, own, shift       0.07%      0.06%      own-checks-6 (route-16)
Top, own, shift         0.14%      0.12%      own-checks-6 (route-16)
Sum, own, shift, 1.25x  0.26%      0.23%      own-checks-6 (route-16)
======================  =========  =========  ==========================

The own run charges the slice at its own drop run's 30.3 mW and the top
with its eight slices at 632.7 mW. The macros' power rests on the planned
figures and is an estimate.

