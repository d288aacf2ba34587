.. ------------------------------------------------------------------------------
.. rf_slice-place-3.rst    Slice control pins moved clear of the keep-out
.. ------------------------------------------------------------------------------

=============================================
rf_slice-place-3: control pin window at 70 um
=============================================

1. Cause and fix
================

The top's first placement found the slice's control pins up to 84.8 um of
slice x, against a limit of 70.25 um from the keep-out as seen from slices 2
and 6. The limit is the slice width times 5/8, less an eighth of the column
pitch, less 29.14 um, which gives 95.8 um for the ten-bank slice of
250.83 um. The window now ends at 70 um, which holds for both widths. The
run used commit a8a62a0.

2. Results
==========

The table compares the placed slice before and after the move.

================================  ===============  ===============
Figure                            Window 85 um     Window 70 um
================================  ===============  ===============
Last control pin (slice x)        84.8 um          69.9 um
Control pins                      306              306
Setup WNS / TNS at SS             +99.5 / 0 ps     +79.5 / 0 ps
Hold WNS (ideal clocks)           -5.7 ps          -5.8 ps
Placed cells                      12,418           12,174
Utilization                       52.4%            52.4%
Equivalence                       proved           proved
================================  ===============  ===============

The worst path is still ``u_mbist.state[1]`` to ``bist_done`` (+79.5 ps),
on the 265 ps that the slice keeps of the BIST status budget.
