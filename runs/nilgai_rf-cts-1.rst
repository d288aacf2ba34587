.. ------------------------------------------------------------------------------
.. nilgai_rf-cts-1.rst    Top clock tree and global routing
.. ------------------------------------------------------------------------------

=================================================
nilgai_rf-cts-1: top clock tree and global route
=================================================

1. Run
======

The run starts from nilgai_rf-place-3 with its last two changes: the fence at
35% density and strong repeaters on the trunk. The slices are timed by their
own Liberty views at the slow and fast corners, written from the slice's
routed database. Their clock pin has a clock tree path of 303 to 502 ps at
the slow corner and 164 to 285 ps at the fast one.

The tree builder counts that insertion delay, so ``clk`` reaches the slice
pins at about 480 to 620 ps and the top's registers at 590 to 960 ps
(CTS-0901). A step of the flow then sets the length of the delay chain ahead
of ``u_core_mux`` from the window of the write data and slice scan inputs.
These 2,112 nets run straight from the pins to the slices with no room for
hold buffers, so only the clock can move them.

2. Results
==========

The table gives the slow and fast corner figures after the tree and after
global routing, each after its own repair.

==========================  ==============  ==============
Figure                      Tree            Global route
==========================  ==============  ==============
Setup WNS, slow             -306.9 ps       -328.0 ps
Setup WNS, fast             +42.2 ps        +27.3 ps
Setup TNS                   -28,596 ps      -82,930 ps
Hold WNS, slow              -44.8 ps        -40.2 ps
Hold WNS, fast              -49.4 ps        -67.0 ps
Stall outputs, slow         +16.6 ps        +13.7 ps
Grant broadcast, slow       -14.8 ps        -194.6 ps
Hold buffer area            85.0 um2        114.4 um2
Cells                       28,207          28,550
Gcell edges over capacity   (placement)     1,007, all with free tracks
==========================  ==============  ==============

The worst setup path is still the R0 bank computation of nilgai_rf-place-3.
After the tree it loses about 90 ps more, because the input delay counts
from a reference register late in a 900 ps tree and the capture register
is early, with 5% derates on both sides and no common path credit.

The window of the straight slice inputs is shorter than the skew it must
cover. Before the chain step it read:

.. code-block:: text

   balance: hold -68.6 slow -64.6 fast, setup 29.5 slow; +1 buffers of 38.0/19.1 ps
   balance: hold -38.8 slow -49.2 fast, setup -3.9 slow after

A chain buffer adds 38 ps at the slow corner and only 19 ps at the fast one,
while the slices' insertion delay shrinks from slow to fast by less, and the
slice clock trunk, which is mostly wire, shrinks least of all. No chain
length gives both corners their hold without costing the slow setup.

The grant broadcast meets with ideal clocks (+186.4 ps at placement) but the
registers that launch it are now 510 ps later than the slice pins. Global
routing takes a further 180 ps, most of it where the timing repair after the
tree sized the trunk's repeaters down again.

3. Open points
==============

- R0 bank computation: -328 ps at the slow corner (RTL).
- Straight slice inputs: hold -40 ps slow and -67 ps fast, with setup at
  -4 ps. They need either a smaller insertion delay on the slice's input
  registers or a register stage in the top.
- Grant broadcast: -195 ps. The strong trunk repeaters should be held
  against downsizing, and the grant registers could be clocked earlier than
  the rest of the top's registers.
- The fence's east edge (x = 100 to 150 um) carries most of the gcell
  edges over the adjusted capacity.
