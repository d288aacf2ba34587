.. ------------------------------------------------------------------
.. interface.rst        Nilgai-RF ports, handshakes and registers
.. ------------------------------------------------------------------

===================
Nilgai-RF Interface
===================

1. Design
---------

Nilgai-RF (``nilgai_rf``) is seen from outside through four read ports, two
write ports and one reallocation port on the core clock ``clk``, a register
port on its own clock ``csr_clk``, and the test ports. The request ports use
valid and ready. A taken request is either granted or dropped in the next
cycle, and a dropped request must be presented again by the issue logic.
The storage organization, the pipeline and the reallocation sequence behind
these ports are described in the Nilgai-RF Specification.

Every width and value below that depends on ``NUM_BANKS`` (B) is given for
B = 10, the value the design is built with.
Cycle t of a request is the ``clk`` cycle at whose end its valid and ready
are both 1 (the take).

2. Top ports
------------

The ports of ``nilgai_rf`` are listed below. Every output is a register
output except ``rd_req_stall`` and ``wr_req_stall``, which are driven from
the port registers through the arbiter in one cycle.

==========================  ===  ==========  ===========  ==========================================================
Port                        Dir  Width       Clock        Meaning
==========================  ===  ==========  ===========  ==========================================================
``clk``                     in   1                        Core clock, 943 ps
``rst_n``                   in   1           async        Core reset, active low
``rd_req_valid``            in   4           ``clk``      Read request of port p at bit p
``rd_req_warp``             in   24          ``clk``      Warp of read port p at [6p+5:6p]
``rd_req_reg``              in   32          ``clk``      Register of read port p at [8p+7:8p]
``rd_req_ready``            out  4           ``clk``      Read port p can take a request
``rd_req_stall``            out  4           ``clk``      The read taken in the previous cycle was dropped
``rd_rsp_valid``            out  4           ``clk``      Read response of port p
``rd_rsp_error``            out  4           ``clk``      With ``rd_rsp_valid``, the register lies beyond the warp's allocation
``rd_rsp_data0..3``         out  1024 each   ``clk``      Read data of port 0 to 3, bits [128s+127:128s] from slice s
``wr_req_valid``            in   2           ``clk``      Write request of port p at bit p
``wr_req_warp``             in   12          ``clk``      Warp of write port p at [6p+5:6p]
``wr_req_reg``              in   16          ``clk``      Register of write port p at [8p+7:8p]
``wr_req_ready``            out  2           ``clk``      Write port p can take a request
``wr_req_stall``            out  2           ``clk``      The write taken in the previous cycle was dropped
``wr_req_data0, 1``         in   1024 each   ``clk``      Write data of port 0 and 1, sampled in the take cycle
``alloc_req_valid``         in   1           ``clk``      Reallocation request
``alloc_req_warp``          in   6           ``clk``      First warp of the group
``alloc_req_count``         in   7           ``clk``      Number of warps in the group, 1 to 64
``alloc_req_segments``      in   6           ``clk``      New segment count of every warp in the group, 0 to 40
``alloc_req_ready``         out  1           ``clk``      The reallocation port can take a request
``alloc_done``              out  1           ``clk``      One-cycle pulse at the end of every taken request
``alloc_error``             out  1           ``clk``      With ``alloc_done``, the request was refused or ended by BIST
``csr_clk``                 in   1                        Register port clock, 10 ns, asynchronous to ``clk``
``csr_rst_n``               in   1           async        Register port reset, active low
``csr_req``                 in   1           ``csr_clk``  Register access request
``csr_write``               in   1           ``csr_clk``  1 for a write, 0 for a read
``csr_addr``                in   16          ``csr_clk``  Register index (word address)
``csr_wdata``               in   32          ``csr_clk``  Write data
``csr_ack``                 out  1           ``csr_clk``  Acknowledge
``csr_rdata``               out  32          ``csr_clk``  Read data, valid while ``csr_ack`` is 1
``test_clk``                in   1                        Test clock, 1.25 ns, asynchronous to ``clk``
``test_rst_n``              in   1           async        Test clock divider reset, active low
``test_mode``               in   1           static       1 in scan shift
``scan_en``                 in   1           shift        Scan enable
``scan_in``                 in   72          shift        Scan chain inputs (section 8)
``scan_out``                out  72          shift        Scan chain outputs (section 8)
``test_ph0_out``            out  1           shift        Shift phase 0 at a west pin
==========================  ===  ==========  ===========  ==========================================================

Lane l of a data bus is bits [32l+31:32l], so slice s carries lanes 4s to
4s+3. The pin edges are given in the Nilgai-RF Integration Notes.

3. Read and write ports
-----------------------

3.1 Handshake and timing
~~~~~~~~~~~~~~~~~~~~~~~~

A port takes a request in every cycle in which its valid and its ready are
both 1. Ready is 0 during a core reset, during map initialization and
during BIST, and 1 otherwise. Ready depends neither on valid nor on stalls, so an
open port can take a request in every cycle. Write data is sampled in the
take cycle.

In the cycle after the take, each request is either granted or dropped.
A dropped request raises the port's stall output in that cycle, and the
issue logic must present it again. The replay can be taken in cycle t+2 at
the earliest. The block keeps no state of a dropped request, so the replay
is an ordinary new request. The events of a request taken in cycle t are listed below.

=======================================  =========  =====================================================
Event                                    Cycle      Condition
=======================================  =========  =====================================================
``*_stall`` of the port is 1             t+1        The request was dropped
``*_stall`` of the port is 0             t+1        The request was granted, or no request was taken in t
``rd_rsp_valid`` of the port is 1        t+6        A read was granted in t+1
``rd_rsp_error`` of the port is 1        t+6        That read lies beyond the warp's allocation
``rd_rsp_data*`` of the port is valid    t+6        With ``rd_rsp_valid``, zero with ``rd_rsp_error``
=======================================  =========  =====================================================

``rd_rsp_data*`` of a port is zero in every cycle in which its
``rd_rsp_valid`` is 0. A write has no response. Without bank conflicts the
block sustains four reads and two writes per cycle.

3.2 Grant or stall
~~~~~~~~~~~~~~~~~~

For arbitration the six request ports are numbered 0 to 5, with read
ports 0 to 3 as ports 0 to 3 and write ports 0 and 1 as ports 4 and 5.
Each taken request is decided in the cycle after its take by the first of
these rules that applies:

1. The warp is a grower of the active reallocation (section 5), or the
   request was taken in the take cycle of a reallocation whose group holds
   the warp. The request is dropped.
2. The register lies beyond the warp's allocation, that is reg[7:2] is not
   less than the warp's segment count. The request is granted without a
   bank access. A read gets a response with ``rd_rsp_error`` = 1 and zero
   data. A write is discarded. Both are counted (section 6.2).
3. The bank is held by a map operation granted in this cycle or the
   previous cycle on that bank. The request is dropped.
4. Several requests need the same bank. Exactly one of them is granted and
   the others are dropped.

The bank of a request is (reg[7:2] + warp) mod B, so conflicts are decided
by bank and not by register. In rule 4 the marked port wins if it is among
the requests. Otherwise the rotating priority decides. Its pointer is at
port 0 in the cycle after the internal release of the core reset (section 7)
and advances by one port in every cycle. The port at the pointer has the
highest priority, and the next ports follow in turn, wrapping from port 5
to port 0.

A port is waiting from a cycle in which it is dropped by rule 4 until its
request is granted, with or without a bank access, or is dropped by rule 1,
or until it takes no request in two consecutive cycles.

At most one port is marked. When no port is marked, or the mark is cleared
in this cycle, the first waiting port after the port that was marked last,
in the fixed order 0 to 5 and wrapping from port 5 to port 0, is marked from
the next cycle on. After the core reset the search starts at port 0. The
marked port wins every conflict on the bank of its request, and rules 1 to 3
still apply to it. The mark is cleared when the marked port's request is
granted, with or without a bank access, or dropped by rule 1, or when no
request of the marked port is decided in two consecutive cycles in which it
holds the mark. Those idle cycles are counted from the first cycle of the
mark, so a port can keep the mark for one cycle after it has stopped
waiting. A drop by rule 3 leaves the mark in place.

Because a waiting port stays a candidate whether or not it presents a
request in the cycle of the search, every waiting port is marked after at
most five other ports. A port whose requests are dropped by rule 4 and
presented again in the cycle after each drop is granted at the latest on
its eleventh replay when only rule 4 drops requests, and the bound is tight
when six ports contend. When five ports contend the bound is 9 replays. When
two, three or four ports contend it is 1, 5 and 7 with rule 4 and
out-of-range grants. With map holds as well, these three figures were
checked only in arbiters of that many ports. Replays dropped by rule 3 are
not counted. The bound holds for
the port and not for one request, so a newer request of the same port that
is granted first also ends the wait.

3.3 Order of accesses
~~~~~~~~~~~~~~~~~~~~~

Accesses take effect in grant order. A read granted in a later cycle than a
write to the same register sees that write, and a read granted in an
earlier cycle does not. Two accesses to one register are never granted in
the same cycle, because they need the same bank. Grant order is not
presentation order. A request taken while an earlier request of the same
port is being replayed can be granted first.

4. Where requests meet
----------------------

The outcome of every meeting of requests on one register, bank or
allocation is given below. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two reads of one register in one cycle
     - Exactly one is granted by rule 4 and the other is dropped. The
       replayed read returns the same data unless a write to the register is
       granted in between.
   * - A read and a write of one register in one cycle
     - Exactly one is granted by rule 4 and the other is dropped. If the
       read is granted it returns the old data. If the write is granted the
       replayed read returns the new data.
   * - Both write ports on one register in one cycle
     - Exactly one is granted by rule 4 and the other is dropped. After the
       replay the register holds the data of the write granted last.
   * - Requests to different registers in one bank
     - Treated as the cases above. Only one is granted per cycle.
   * - A register beyond the warp's allocation
     - Granted without a bank access by rule 2, so it never conflicts and is
       never dropped by rules 3 and 4. A read returns ``rd_rsp_error`` = 1 and
       zero data. A write is discarded. The event is counted in
       ``RANGE_READS`` or ``RANGE_WRITES``.
   * - An access against a map operation
     - A map operation granted in cycle g holds its bank in g and g+1, and
       every request on that bank decided in those cycles is dropped by rule
       3, the marked port included. A map operation only touches segments
       that no access can reach at that time.
   * - An access by a warp of the group in the take cycle
     - Dropped by rule 1, for growers, donors and warps whose count does not
       change alike, because the growers are decoded only at the end of that
       cycle. This also holds for a request that is then refused.
   * - An access by a grower of a reallocation
     - A request taken after the take cycle and before the ``alloc_done``
       cycle is dropped, whatever register it names. This also holds while
       a request that is then refused is checked. A request taken in the
       ``alloc_done`` cycle or later is served with the new allocation.
   * - An access by a donor of a reallocation
     - A request taken after the take cycle to a segment the donor keeps is
       served normally. A request to a segment it loses is served with the
       old allocation if it is taken before the take cycle, and is beyond the
       allocation if it is taken in the ``alloc_done`` cycle or later.
       Between the two, either outcome can occur and the order is free.
   * - An access by any other warp during a reallocation
     - Not affected. Warps of the group whose count does not change are
       affected only in the take cycle.
   * - Register contents after a reallocation
     - Kept segments of every warp keep their data. The data of a grower's
       new segments is undefined until written.
   * - A refused reallocation
     - ``alloc_done`` and ``alloc_error`` are 1 in the same cycle,
       ``ALLOC_ERRORS`` counts one, and no allocation, map or free slot
       changes.
   * - A reallocation request while another is active
     - Not taken, because ``alloc_req_ready`` is 0.
   * - BIST against traffic
     - Every ready output is 0 from the second cycle after the write to
       ``BIST_CTRL`` is performed, which is before ``csr_ack`` of that write
       rises. Requests taken before are completed, with their stalls and
       responses, because the slices start the test only 16 cycles after
       that write. When BIST ends the allocation is the
       default, every register's contents are undefined and the ready
       outputs return to 1.
   * - BIST against a reallocation
     - An active reallocation ends with ``alloc_done`` and ``alloc_error``
       and is counted in ``ALLOC_ERRORS``. ``alloc_req_ready`` is 0 until
       BIST ends.
   * - A BIST start while BIST runs
     - Ignored.
   * - An access across a core reset
     - Dropped. A response due within the four cycles after ``rst_n`` falls
       may or may not appear, and no response appears after that. Every
       register's contents are undefined after a core reset.
   * - A reallocation across a core reset
     - Ended without ``alloc_done``. The allocation returns to the default.
   * - A register port access across a core reset
     - A request whose ``csr_ack`` has not risen when the core reset begins,
       or which is raised during it, is performed once the core has left
       reset and map initialization, even if it was performed before the
       reset. A write can therefore take effect after the reset. An access
       whose ``csr_ack`` has risen is complete. A core reset does not
       perform it again, and ``csr_ack`` falls only after ``csr_req`` falls.
   * - A register port access across a register port reset
     - A request pending when ``csr_rst_n`` falls may or may not be
       performed. Its read data is lost. Every register read is free of side
       effects.
   * - A counter event in the cycle of a write that clears the counter
     - Whether the event is counted is free.

5. Reallocation port
--------------------

A reallocation request is taken when ``alloc_req_valid`` and
``alloc_req_ready`` are both 1. It sets the segment count of every warp w
with ``alloc_req_warp`` <= w < ``alloc_req_warp + alloc_req_count`` to
``alloc_req_segments``. A warp of the group whose count rises is a grower,
a warp whose count falls is a donor, and a warp whose count stays is not
touched.

``alloc_req_ready`` is 0 from the cycle after a take up to and including
the cycle of the ``alloc_done`` pulse that ends the request, so a new
request can be taken at the earliest in the cycle after ``alloc_done``. It is also 0 during a core
reset, map initialization and BIST. The time from the take to
``alloc_done`` is not fixed.

A request is refused if any of the following holds:

- ``alloc_req_segments`` exceeds 4B (40),
- ``alloc_req_count`` is 0,
- ``alloc_req_warp + alloc_req_count`` exceeds 64,
- in some bank b, the new slots that the growers need exceed the free slots
  of b (``FREE_COUNT[b]``) plus the slots that this request's donors release
  in b.

Segment s of warp w lies in bank (s + w) mod B. A request that is not
refused ends with ``alloc_done`` and ``alloc_error`` = 0, and then
``ALLOC[w]`` reads the new count of every warp in the group and
``FREE_COUNT[b]`` has grown by the slots released in b and shrunk by the
slots taken in b.

6. Register port
----------------

6.1 Handshake
~~~~~~~~~~~~~

The register port uses a four-phase request and acknowledge on
``csr_clk``. Its inputs and outputs are timed against the rising edge of
``csr_clk`` with half the period as their budget. An access runs as
follows:

1. The requester drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and
   raises ``csr_req``, and holds all four stable until ``csr_ack`` is 1.
2. The register port takes ``csr_req`` at a rising edge of ``csr_clk`` and
   the other three inputs at the next edge, so each can settle anywhere
   within its budget. The core performs the access and raises its
   acknowledge.
3. ``csr_ack`` rises. For a read, ``csr_rdata`` holds the data while
   ``csr_ack`` is 1. For a write its value is not specified.
4. The requester drops ``csr_req``.
5. ``csr_ack`` falls. The next request may be raised once ``csr_ack`` is 0.

The time from ``csr_req`` to ``csr_ack`` is not fixed. Every access to an
index that is not listed is acknowledged, reads 0 and is not written.

6.2 Register map
~~~~~~~~~~~~~~~~

The registers are listed below. The reset value is the value after a core
reset. Counters saturate at 0xFFFF_FFFF, and a write of any value clears
them.

===============  ==================  ======  =============  ========================================================
Index            Name                Access  Reset value    Content
===============  ==================  ======  =============  ========================================================
0x0000           ``ID``              RO      0x4E52_000A    0x4E52 in [31:16], B in [7:0]
0x0001           ``STATUS``          RO      0x0000_0001    State bits (table below)
0x0002           ``BIST_CTRL``       WO      0              Writing 1 to bit 0 starts BIST. Reads 0.
0x0003           ``RANGE_READS``     RW      0              Reads beyond the warp's allocation
0x0004           ``RANGE_WRITES``    RW      0              Writes beyond the warp's allocation
0x0005           ``ALLOC_ERRORS``    RW      0              Reallocations refused or ended by BIST
0x0010 + s       ``BIST_FAIL[s]``    RO      0              ``bist_fail`` of slice s (s = 0 to 7) from the last BIST, in [19:0]
0x0020 + b       ``FREE_COUNT[b]``   RO      0              Free slots in bank b (b = 0 to 9), 0 to 64
0x0040 + w       ``ALLOC[w]``        RO      10             Segment count of warp w (w = 0 to 63), 0 to 40
===============  ==================  ======  =============  ========================================================

Several events in one cycle add their number to a counter. The bits of
``STATUS`` are listed below. Bits 31 to 6 read 0.

===  ================  ================================================================
Bit  Name              Set while
===  ================  ================================================================
0    ready             The request ports are open
1    init busy         Map initialization after a core reset runs
2    BIST busy         From the write that starts BIST until every slice has lowered ``bist_done``
3    realloc busy      A reallocation request has been taken and its ``alloc_done`` has not been given
4    BIST done         The last BIST has ended. Cleared by a core reset and by the next BIST start
5    BIST failed       Any bit of any ``BIST_FAIL[s]`` is 1
===  ================  ================================================================

Bit 1 reads 0 through the register port, because no access is performed
during the map initialization that follows a core reset.

7. Resets
---------

Each clock domain has its own reset. Each is asserted asynchronously and
released through two synchronizer stages on its own clock. The effect of
each reset applied alone is listed below.

===============  ==========================================================================
Reset            Effect when applied alone
===============  ==========================================================================
``rst_n``        From the fourth rising edge of ``clk`` after ``rst_n`` falls, every ready, stall, response, ``alloc_done`` and ``alloc_error`` output and all read data are 0 until the ports open again. Every access in flight is dropped, an active reallocation ends, and the allocation table, free lists, drain tracking and registers return to their reset values. After the release the maps are initialized. The internal release is the second rising edge of ``clk`` after ``rst_n`` rises. The arbitration pointer is at port 0 in the cycle after it, and the ports open 73 cycles after it, so ready is first 1 after the 75th rising edge. The register port's ``csr_clk`` side keeps its request and acknowledge, and raises no acknowledge from the fall of ``rst_n`` until the core has left reset and map initialization.
``csr_rst_n``    ``csr_ack`` and ``csr_rdata`` are 0, a request not yet acknowledged is dropped and the synchronizers on ``csr_clk`` are cleared. The core side, its registers and all request traffic are not affected.
``test_rst_n``   The test clock divider stops, so the shift phases and ``test_ph0_out`` stop, ``test_ph0_out`` at 0 from the first rising edge of ``test_clk`` after ``test_rst_n`` falls. Functional operation is not affected. After the release the divider starts on one ``test_clk`` edge or the next, so the phases must be found from ``test_ph0_out``.
===============  ==========================================================================

No port accepts a transfer while the logic behind it is in reset or
initialization. The read, write and reallocation ports are not ready during
a core reset, the map initialization after it and BIST. The register port
performs no access while the core is in reset or that map initialization,
and ``csr_ack`` stays 0 while ``csr_rst_n`` is 0. The requester must hold
``csr_req`` at 0 while ``csr_rst_n`` is 0 and after its release until
``csr_ack`` is 0. The scan ports shift only while the test clock divider is
out of reset.

8. Test ports
-------------

The modes are set by ``test_mode`` and ``scan_en`` as listed below.
``test_mode`` changes only while the clocks are stopped or all three resets
are asserted.

=========  =============  ===========  ============================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ============================================
``func``   0              0            ``clk`` to the top and all slices
``shift``  1              1            ``shift_phk`` to slices k and k+4, ``shift_ph0`` to the top
=========  =============  ===========  ============================================

The shift phases divide ``test_clk`` by four. Each has a 5 ns period and a
50% duty cycle, and their rising edges follow ``shift_ph0`` by 0, 1.25, 2.5
and 3.75 ns. ``test_ph0_out`` carries ``shift_ph0`` to a west pin. Every
macro's chip enable is 0 while ``test_mode`` is 1, so shifting writes no
bank and no map. The scan ports are listed below.

===========  ======  ======================  =================================
Bits         Chains  Registers               Phase
===========  ======  ======================  =================================
[8s+7:8s]    8       slice s (s = 0 to 7)    ``shift_phk`` with k = s mod 4
[71:64]      8       top                     ``shift_ph0``
===========  ======  ======================  =================================

Each chain holds at most 500 flops. ``scan_out`` is tied to 0 in the RTL and
connected when the chains are stitched. In shift every pin is timed against
``test_ph0_out``, on the edge that lies furthest from the phase of the
logic behind the pin, as listed below. Inputs change 200 to 500 ps after
the edge, and outputs are strobed 600 to 400 ps before it.

============================================  ===================  =======================
Logic behind the pin                          Inputs change after  Outputs strobed before
============================================  ===================  =======================
Top and slices 0, 1, 4 and 5 (phases 0, 1)    falling edge         rising edge
Slices 2, 3, 6 and 7 (phases 2, 3)            rising edge          falling edge
============================================  ===================  =======================

Write data bits [128s+127:128s] of each write port go to slice s.

Shift is left with all three resets asserted and all three clocks running,
because the scan flops have no asynchronous reset and hold shifted data.

9. Slice ports
--------------

The ports of ``rf_slice`` are listed below, for the slice drawn in the north
row. The data edge is north and the control edge south. Each per-bank port
carries one field per bank, the field of bank b at the b-th position (for
example ``grt_warp[6b+5:6b]``). With B = 10, ``grt_valid`` has 10 bits and
``bist_fail`` 20.

=====================  ===  =========  =====  =============================================================
Port                   Dir  Width      Edge   Meaning
=====================  ===  =========  =====  =============================================================
``clk``                in   1          south  Core clock, or the pair's shift phase in ``shift``
``rst_n``              in   1          south  Synchronous reset from a top register, registered once more in the slice
``grt_valid``          in   B          south  Grant of bank b, registered in the slice at the end of R2
``grt_op``             in   2B         south  0 read, 1 write, 2 map set, 3 map clear
``grt_warp``           in   6B         south  Warp
``grt_field``          in   2B         south  Map field k
``grt_row``            in   2B         south  Row within the slot, reg[1:0]
``grt_port``           in   2B         south  Read port 0 to 3, or write port 0 to 1
``grt_slot``           in   6B         south  Slot written into field k by a map set
``map_ret_valid``      out  B          south  A map clear found its old field valid
``map_ret_slot``       out  6B         south  Slot of that old field
``wr_data0, 1``        in   128 each   north  Write data, registered in every cycle (first pipeline stage)
``rd_data0..3``        out  128 each   north  Read data registers
``bist_start``         in   1          south  BIST start on its rising edge
``bist_done``          out  1          south  BIST and map initialization have ended, until ``bist_start`` falls
``bist_fail``          out  2B         south  Bank b failed at [b], map macro b at [B+b], valid while ``bist_done`` is 1
``scan_en``            in   1          south  Scan enable
``test_mode``          in   1          south  Test mode
``scan_in``            in   8          north  Scan chain inputs
``scan_out``           out  8          north  Scan chain outputs
=====================  ===  =========  =====  =============================================================

A read grant reads row {slot, row} of its bank, with the slot from field k
of the warp's map entry, and loads the bank word into the read data
register of ``grt_port`` in R5. A write grant writes the fourth write data
stage of ``grt_port`` into that row in R4. If field k is not valid, the
access is dropped, so a read gives zero data and a write does not happen.

A map set writes field k of the warp's entry with {1, ``grt_slot``}. A map
clear writes it with {0, 0} and, if the old field was valid, raises
``map_ret_valid`` of that bank with the old slot on ``map_ret_slot`` for one
cycle in R5. Both read the entry in R3 and write it back in R4.

After the slice's own reset register is released, and at the end of every
BIST, the slice's BIST engine writes the default map entries (entry w has
field 0 = {1, w} and fields 1 to 3 = 0) in exactly 64 cycles. The top keeps
its ports closed for 73 cycles after its own reset release, so no grant
arrives during that time.

A BIST starts on the rising edge of ``bist_start`` and runs March C- over
all banks and map macros, then the map initialization. ``bist_done`` then
rises and stays 1 until ``bist_start`` falls, and ``bist_fail`` holds the
sticky compare failures while ``bist_done`` is 1.
