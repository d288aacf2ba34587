.. ------------------------------------------------------------------------------
.. rf_slice-route-1.rst    Slice from placement to sign-off
.. ------------------------------------------------------------------------------

==============================================
rf_slice-route-1: clock tree, routing and GDS
==============================================

1. Runs
=======

The slice was taken from placement to GDS with the stages ``cts``, ``groute``,
``route`` and ``finish`` at ten banks. The control pin window is now derived
from the top's column pitch (255.744 um) and keep-out, and ends at 94.9 um of
slice x against a limit of 95.9 um. The last run used commit a7fd09d.

2. Macro clock lead
===================

The stock tree put every macro on the leaf nets. At FF the macros then missed
hold by up to 10.2 ps on 162 input pins, and the grant and write inputs missed
by up to 41.7 ps against the mean register arrival.

The first attempt moved each macro clock pin up the tree by itself. A 25 fF
pin on an upper net slowed that net and every register below it, and setup at
the banks fell to -184 ps at SS::

    g_bank[3].u_bank.u_macro   hold   53.4 setup -184.1

Each macro now gets its own BUFx4 beside its clock pin, and only that
buffer's input climbs. Three stages reached the nets next to the root, which
then carried all twenty macro wires and a 147 ps slew, so the climb stops at
two stages and hold repair takes what is left. In the last run each macro's
clock came 0 to 44 ps earlier at FF than with its buffer on the leaf net, the
worst macro input kept -5.0 ps of hold for repair to mend, and bank setup kept
34.7 ps or more at SS (``reports/cts_macro_lead.txt``).

3. Input window and hold
========================

The grant inputs have 0 ps minimum and 650 ps maximum input delay against the
reference register. With the 5% clock derates the hold delay needed at FF and
the setup room at SS leave their buffers a window of about 20 ps. A hold
margin of 15 ps held setup at 0.0 ps, so the margin is 5 ps. Delay cells
(HB1 to HB4) are freed for hold repair alone, which cut the hold buffers from
3,643 to 1,107 (84.3 um2, 4.2% of the cell area).

4. Routing faults and drop
==========================

Banks of neighbouring pairs abutted, and the router reported 1,756 M4 spacing
markers between one bank's supply pins and the next bank's obstruction. The
pairs now stand two sites apart. The macro clock nets first carried the
macro's escaped name, which sign-off's SPEF reader refused (STA-1670), and
they now have plain names. The first sign-off of the drop gave::

    fail drop/VDD: 1.2064 % (at most 1), 8.44 mV at g_bank[1].u_map.u_macro

With the M5 straps at 2.7 um in place of 5.4 um it gave 0.66%.

5. Results
==========

The table compares the first routed slice (ebbf89b) with the last (a7fd09d).
Flow figures are from the routed database with extracted parasitics, and the
sign-off figures from ``signoff run --only timing,ir``.

==================================  ====================  ====================
Figure                              ebbf89b               a7fd09d
==================================  ====================  ====================
Outline                             251.262 x 128.25 um   251.262 x 128.25 um
Cells (no taps or fill)             14,886                14,889
Cell area                           2,008.2 um2           2,015.7 um2
Utilization                         52.5%                 52.6%
Hold buffers                        1,335                 1,107
Flow setup WNS at SS                +1.0 ps               +34.9 ps
Flow setup WNS at TT                +99.8 ps              +115.0 ps
Flow setup WNS at FF                +135.2 ps             +153.1 ps
Flow hold WNS at SS                 +30.4 ps              +21.7 ps
Flow hold WNS at TT                 +17.8 ps              +14.2 ps
Flow hold WNS at FF                 +9.1 ps               +5.6 ps
Flow shift setup at SS              +188.9 ps             +34.0 ps
Flow shift hold at FF               +13.2 ps              +11.1 ps
Global route overflow               0                     0
Router markers                      0                     0
Sign-off setup, func at SS          not read              +21.0 ps
Sign-off hold, func at FF           not read              +8.4 ps
Sign-off setup, shift at SS         not read              +76.9 ps
Sign-off drop VDD / VSS             1.21% / 1.18%         0.66% / 0.64%
==================================  ====================  ====================

Global route left 65 gcell edges over the adjusted capacity (25% taken off
M2 to M6), all with free tracks. The sign-off clock check found the port
registers at most 38.4 ps from the mean at SS (limit 47.2 ps), and a clock
slew of 24.1 ps at TT.

6. Open points
==============

The macro timing views are typical only, so every path through a macro is an
estimate. The kit's map macro view draws 2.9 mW, where the specification
estimates 0.3 mW, and the drop was judged at the view's figure. The three SPEF
files are the same extraction, since the kit has one set of rules. The DRC
deck runs on a sample of windows.
