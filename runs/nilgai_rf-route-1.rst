.. ------------------------------------------------------------------------------
.. nilgai_rf-route-1.rst    First routed top, stream and views
.. ------------------------------------------------------------------------------

==============================================
nilgai_rf-route-1: first routed top and views
==============================================

1. Run
======

The database of nilgai_rf-cts-1 was routed twice. The first detailed route
held the trunk to M6 and M7. M6 is the only horizontal layer in that range,
and the grants, returned slots and BIST results all leave the fence on it
near x = 100 to 200 um. The router ended its first pass at 64,753
violations, 49,761 of them M6 shorts, and rose to 297,200 in the next, so it
was stopped.

The trunk was then given M4 to M7 at global routing (879 gcell edges over
the adjusted capacity, each with free tracks left) and routed again with
eight threads. The violations fell from 41,653 to 5,192 in four passes and
to 0 after 17 minutes. Fill followed, then extraction.

The slice's abstract blocks M1 to M6 over its whole outline and 23 nm past
it, pins included, so the first attempt stopped at once on DRT-0073 (5,584
pins with no access point). The top now routes against a copy of that
abstract in which each obstruction stops at the outline and where the pins
of its layer begin (``rf_slice_access.lef``). Sign-off names the same copy.

2. Results
==========

The flow's own timing of the final database, with extracted parasitics, is
given below at both corners.

==========================  ==============  ==============
Figure                      Slow            Fast
==========================  ==============  ==============
Setup WNS                   -319.4 ps       +42.4 ps
Hold WNS                    -77.0 ps        -36.4 ps
Stall outputs               +10.9 ps        +265.9 ps
Grant broadcast             -56.7 ps        +422.4 ps
==========================  ==============  ==============

Setup TNS is -34,691 ps and hold TNS -62,974 ps over both corners. The
design holds 30,050 cells in 4,204 um2 (117.6 um2 of hold buffers) on a die
of 1025.406 x 326.160 um, with 419,546 vias. The router left no violation.

The worst setup path is the R0 bank computation. The worst hold paths are
the straight write data and slice scan inputs, as after the tree.

3. Not run
==========

The views were written by their stage scripts with the environment of the
make targets, because the global routing step was repeated by hand with the
trunk on M4 to M7 and the make stamps still named the earlier database. The
whole sign-off was not run, since the slice's own whole run was still in
progress.
