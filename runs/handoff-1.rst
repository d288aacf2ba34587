.. ------------------------------------------------------------------------------
.. handoff-1.rst    Hand-off views of both levels, built and read back
.. ------------------------------------------------------------------------------

====================================================
handoff-1: hand-off views built and read back
====================================================

1. What was built
=================

``python3 scripts/handoff.py`` (the last step of ``make handoff``) on the
slice of rf_slice-route-3 (signed off as rf_slice-signoff-5) and the top of
nilgai_rf-route-15, at commit 78c63f1. Each level's ``MANIFEST.txt`` (first
16 hex digits of the SHA-256 here):

=======================  ===========  ================  ==================
File                     Bytes        SHA-256           Run
=======================  ===========  ================  ==================
rf_slice.gds             36,764,810   07bc0ac10d6d3f46  rf_slice-route-3
rf_slice.lef             200,017      cf8ab83cf6c48fe4  rf_slice-route-3
rf_slice_slow.lib        2,727,426    728d28c805108f4c  rf_slice-route-3
rf_slice_typ.lib         2,673,178    6c287783cc3573a3  rf_slice-route-3
rf_slice_fast.lib        2,765,534    f1f47196149b5fd4  rf_slice-route-3
rf_slice.v               1,845,922    ce950e960e45b289  rf_slice-route-3
rf_slice_*.spef          42,830,257   104c291b2ae07a81  rf_slice-route-3
rf_slice_func.sdc        494,377      5c30570a0a1a23eb  rf_slice-route-3
rf_slice_shift.sdc       479,176      fe6242cf813c3f4d  rf_slice-route-3
nilgai_rf.gds            266,073,330  ef0493625ae11352  nilgai_rf-route-15
nilgai_rf.lef            1,122,373    43fc021b62d01d9d  nilgai_rf-route-15
nilgai_rf_slow.lib       14,053,222   c435a7a116dc397d  nilgai_rf-route-15
nilgai_rf_typ.lib        14,034,085   7769cfd207ede1ba  nilgai_rf-route-15
nilgai_rf_fast.lib       13,840,921   cd9afbdfc3c92734  nilgai_rf-route-15
nilgai_rf.v              87,145,655   999981c3f90efa4c  nilgai_rf-route-15
nilgai_rf.spef           70,111,460   6bd4febdba800ff8  nilgai_rf-route-15
nilgai_rf_func.sdc       2,454,772    1234c85787a20ea3  nilgai_rf-route-15
nilgai_rf_shift.sdc      1,741,096    31cff9dec29307a5  nilgai_rf-route-15
=======================  ===========  ================  ==================

The slice's abstract rebuilt here equals the committed ``views/rf_slice/
rf_slice.lef``, which sign-off's ``rebuilt`` check confirmed in
rf_slice-signoff-5.

2. What was read back
=====================

``make handoff-readback``, about three minutes:

- ``rf_slice.lef`` against ``rf_slice.gds`` in KLayout: outline 251.262 x
  128.250 um in both (the GDS's rails stand 23 nm past the top edge);
  1,090 signal pins, every rectangle on M3 metal with its label. PASS.
- ``nilgai_rf.lef`` against ``nilgai_rf.gds``: outline 1,025.406 x
  326.160 um in both; 6,513 signal pins. 6,482 lie on metal of their layer
  with their label; the 31 pins ``csr_wdata[31:1]`` have their pin shape
  and label but no wire, since the register port reads only bit 0 of the
  write data and the netlist never names those bits. PASS, with those 31
  listed. The first read counted them as missing metal; the check now
  reads the netlist to tell such bits apart, and still fails a named pin
  without metal.
- ``rf_slice_slow.lib`` in OpenSTA with ``rf_slice.v`` and
  ``rf_slice_slow.spef``: 1,090 pins against 1,090 ports, same directions;
  the SPEF annotates every loaded driver. 28 drivers have no parasitics
  because their nets have no load: 20 clock-tree leaf buffers
  (``clkbuf_leaf_30_clk`` and others) and 8 buffers on the old
  ``scan_out[*]_inner`` nets that scan stitching left. PASS.
- ``nilgai_rf_slow.lib`` with ``nilgai_rf.v``, ``nilgai_rf.spef`` and the
  slice's view: 6,513 pins against 6,513 ports, same directions; 498
  drivers without a load and without parasitics, none with a load. PASS.

``make handoff-readback-faults`` plants a pin moved by 20 um in a copy of
the slice's abstract and a renamed pin in a copy of its Liberty: both
read-backs fail (FAIL (pin metal, pin labels); READBACK FAIL (pins)).

3. Findings
===========

- The slice holds 20 clock-tree leaf buffers whose outputs drive nothing,
  left by the tree builder, and the top 498 drivers without a load. They
  cost area and, for the clock buffers, switching power; sign-off passes
  with them. Not removed in this release.

4. Not checked
==============

The typical and fast Liberty views were not read back; the SDC views were
read only by the timing view runs that wrote them. The top's GDS was read
against its own abstract, not merged into a chip.
