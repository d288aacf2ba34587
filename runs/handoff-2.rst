.. ------------------------------------------------------------------------------
.. handoff-2.rst    Hand-off views of route-16, built and read back
.. ------------------------------------------------------------------------------

=====================================================
handoff-2: hand-off views of route-16 read back
=====================================================

1. What was built
=================

``make -f flow/nilgai_rf.mk top-views`` and ``python3 scripts/handoff.py
--level nilgai_rf`` on the top of nilgai_rf-route-16, with the slice as
rebuilt on this machine (its folder as in handoff-1; the abstract equals
the committed ``views/rf_slice/rf_slice.lef``). The top's ``MANIFEST.txt``
(first 16 hex digits of the SHA-256):

=======================  ===========  ================
File                     Bytes        SHA-256
=======================  ===========  ================
nilgai_rf.gds            266,834,210  41825e92896bdd71
nilgai_rf.lef            1,122,373    43fc021b62d01d9d
nilgai_rf_slow.lib       14,198,506   7473436c4c6ddda3
nilgai_rf_typ.lib        14,201,727   67bb21f42424d651
nilgai_rf_fast.lib       13,907,253   5a8c3af73cdc18dc
nilgai_rf.v              87,214,511   595fc2b4b2fbd644
nilgai_rf.spef           70,514,741   3b047c7e38f019a1
nilgai_rf_func.sdc       2,493,523    7c28832f5e8f550f
nilgai_rf_shift.sdc      1,740,927    b6aa8df0e73497c2
=======================  ===========  ================

The abstract is byte for byte that of route-15: the outline and the pins
did not move.

2. What was read back
=====================

``make handoff-readback`` passes on both levels:

- ``nilgai_rf.lef`` against ``nilgai_rf.gds``: outline 1,025.406 x
  326.160 um in both, 6,513 signal pins, none without metal of its layer;
  the 31 pins ``csr_wdata[31:1]`` have their pin shape only, as before.
- ``nilgai_rf_slow.lib`` with ``nilgai_rf.v``, ``nilgai_rf.spef`` and the
  slice's view: 6,513 pins against 6,513 ports, same directions; 496
  drivers without a load and without parasitics.
- The slice's views as in handoff-1.

The fault run (``make handoff-readback-faults``) was not repeated.
