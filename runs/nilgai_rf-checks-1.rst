.. ------------------------------------------------------------------------------
.. nilgai_rf-checks-1.rst    Own checks on the routed slice and placed top
.. ------------------------------------------------------------------------------

=========================================================
nilgai_rf-checks-1: own checks on the routed slice
=========================================================

1. Databases
============

The checks of ``scripts/checks/checks.mk`` at commit 19a3880 read the routed
slice of commit 84905ea (``final.def`` with ``6_final_slow.spef`` and
``6_final_fast.spef``) and the top's ``2_place.def``, which was placed with
that slice's abstract before the top's own flow changes were committed. The
top has no clock tree and no extracted parasitics yet, so every top figure
below is an estimate from placement.

2. Floorplan and scan
=====================

``make -f scripts/checks/checks.mk floorplan-check`` ran in 20 s. Every item
passed except one. The table lists the main figures.

==============================  ==============================  ========
Item                            Figure                          Result
==============================  ==============================  ========
Slice utilization               52.94% (52% within 1.5 points)  pass
Banks, maps                     10 and 10, five facing pairs    pass
Channels between slices         4.482 um (at most 12 um)        pass
Keep-out                        (620.879 143.080) 40 x 40 um    pass
Control pin window, slice 2/6   ends 94.806 um, limit 95.935    pass
Slice scan chains               8, longest 274 flops            pass
Top scan chains                 8, longest 465 flops            pass
Top flops without scan          35                              FAIL
==============================  ==============================  ========

The 35 top flops are ``u_csr_port.csr_ack_q``, ``csr_rdata_q[31:0]`` and the
two stages of ``u_ack_sync``, all on the register port's ``csr_clk`` side and
all still plain ``DFFHQNx1`` or ``DFFHQNx3`` cells. The six divider flops and
the six asynchronous reset synchronizer flops are left out by rule. Note that
the slice abstract carries 552 rail ends on M1 and M2 as supply pins beside
its M6 straps. The check lists them and does not fail on them.

``floorplan-check-faults`` judged all 30 generated cases as expected: the good
case passes, and each fault fails its own item (for example ``chain_501``
fails ``slice.scan_chains`` and ``keepout_open_m5`` fails
``top.keepout_routing``).

3. Targets
==========

``make -f scripts/checks/checks.mk targets`` passed. Hold buffers are the
repair's ``holdN`` instances and every ``HB`` cell, because the flow frees
those cells for hold repair alone.

=====================  ================================  ========
Target                 Figure                            Result
=====================  ================================  ========
SLVT share             0 of 145,146 cells                pass
Hold buffer area       5.37% slice, 4.38% all levels     pass
Slice utilization      52.94%                            pass
Channels               4.482 um                          pass
Layers                 slice M6, top pins M4, supply M9  pass
=====================  ================================  ========

4. Flat timing
==============

``make -f scripts/checks/checks.mk flat-timing`` times the top with its eight
slices as one netlist, each slice with ``read_spef -path``, the top with its
placement estimate, clocks ideal and the slice's 10% macro derate added to
the top's constraints. The table shows each corner and mode.

=======  ======  =========  ==========  ========  ========
Corner   Mode    Setup WNS  Setup TNS   Hold WNS  Hold TNS
=======  ======  =========  ==========  ========  ========
SS       func    -1176.5    -94884.9    -9.8      -14.2
SS       shift   -869.5     -30109.0    +41.1     0.0
FF       func    -916.7     -30243.4    -10.8     -20.4
FF       shift   -609.7     -17314.6    +5.7      0.0
=======  ======  =========  ==========  ========  ========

Every worst setup path is a BIST result bit of slice 3 or 7 on its way to
``u_csr_port.bist_fail_s1_q``. The spine buffer at the slice pin drives one
wire of about 730 um west to the first repeater, which takes 1.72 ns at SS::

   spine_out567/Y (BUFx6f_ASAP7_75t_L)      137.5 fF   70.3   189.4
   rebuffer4359/Y (BUFx3_ASAP7_75t_L)         2.2 fF 1723.4  1912.8
   slack (VIOLATED)                                          -1176.5

The same wire fails in shift, where the setup check on the flop's data pin
stays in force. The func hold misses start at ``scan_in[64]``, whose minimum
input delay is 0, before any hold repair of the top. The figures are those of
a placed top and must be taken again once the top is routed.

5. Static drop
==============

The method is as follows. The slice is analyzed alone, fed at its M6 strap
pins every 10.8 um (the pitch of the top's M7 straps that cross them). The top
is analyzed with each slice as a block at its own run's power, fed at bumps.
Cell power comes from a toggle rate of 0.5 per period of the mode's clock
(``clk`` in func, 5 ns in shift) on every net, which bounds random data and a
random shift pattern from above. Each bank and map macro takes the
specification's 2.5 or 0.3 mW times its share of six accesses a cycle (0.6
with ten banks), and none in shift. The drops of both levels are added and
multiplied by 1.25, since a static drop grows linearly with current, and held
to 3% per rail. The plan's shares (1.0% slice, 1.4% top) are printed as notes.

The flow's ``bumps.toml`` was written for the earlier 818 um die, and
``flow/scripts/top_bumps.py`` stops on the present one because its top bump
row at y = 325 um overhangs the 326.16 um die. The run therefore used
``IR_TOP_FEED=pattern``, which places bumps on the 50 um pitch over the M9
straps and leaves out pads that overhang the die (60 bumps per net, each feeding two
straps).

======  ====  ==========  ==========  ===========  ==========
Mode    Rail  Slice drop  Top drop    Sum x 1.25   Result
======  ====  ==========  ==========  ===========  ==========
shift   VDD   0.269%      2.089%      2.947%       pass
shift   VSS   0.112%      2.252%      2.954%       pass
func    VDD   1.427%      11.183%     15.762%      FAIL
func    VSS   0.590%      12.051%     15.801%      FAIL
======  ====  ==========  ==========  ===========  ==========

The slice drew 2.52 mW in shift and 30.2 mW in func, the top with its slices
24.2 mW and 262.5 mW. The top's worst node in both modes and on both rails
is the core clock mux at the west edge of the spine (x = 0.6 um), among the
top's own logic. The func figures rest on the
0.5 toggle bound over every net and not on a workload, so they overstate the
peak. A dump of the sustained workload (``IR_VCD``) or sign-off's instance
powers (``IR_POWER_LIST``) replaces that bound.

6. Not checked
==============

The items below were not run or rest on stand-ins:

- The top has neither clock tree nor extracted parasitics, so flat timing
  uses ideal clocks and the top's placement estimate.
- The top's drop uses the pattern feed instead of the flow's bump file.
- No workload dump or sign-off power report was read, so both drops use the
  toggle bound.
- The macros' power in the drop runs is the specification's estimate, and
  the macros have typical-only timing views.
