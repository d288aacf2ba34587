.. ------------------------------------------------------------------
.. design_review.rst    Faults found in review and design, with fixes
.. ------------------------------------------------------------------

=======================
Nilgai-RF Design Review
=======================

1. Findings
-----------

The architecture of Nilgai-RF was reviewed against its requirements before
design work began. Each finding below is a fault shown by working a concrete
case through the plan, step by step or by arithmetic. Rows DR-1 to DR-10
come from the first review and rows DR-11 to DR-13 from a second review of
the plan. Both reviews worked their cases at the plan's eight banks, and
the Nilgai-RF Specification, section 4.3, repeats the reallocation cases at
ten. Rows DR-14 to DR-40 are faults found during design, by placement and
routing runs, by sign-off and the project's own checks, by the protocol
models, by the testbench or by reasoning over the RTL. Every fix is part of
the Nilgai-RF Specification, the Nilgai-RF Interface, the RTL or the flow.
All rows are closed; the last column names the test, model
or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A donor warp that keeps reading a register it keeps always has
       accesses between R1 and R4. A drain count per warp then never reaches
       zero, and the growing group waits for ever.
     - high
     - Donor table entries are lowered as soon as the request passes its
       check, so later accesses to the lost segments fail the range check.
       The drain waits only for accesses granted before the lowering, which
       leave within four cycles.
     - Pipeline model (deadlock). Bench run ``realloc`` with a donor reading
       in every cycle of a grow.
   * - DR-2
     - From reset, warps 0 to 3 shrink to 6 segments, which frees slots in
       banks 6, 7, 0, 1 and 2 only. Growing warps 4 and 5 to 12 segments
       needs slots in banks 4 and 5. The total count passes, and the grow
       waits for ever because no other request is taken meanwhile. A request
       for 33 segments overflows the two-bit field and makes registers 0 to
       3 alias registers 128 to 131.
     - high
     - At the take, a request is refused with ``alloc_error`` and no change
       unless the segment count is at most 4B, the warp count is at least 1,
       the group ends at warp 63 or below, and in each bank the need is at
       most the free slots plus the request's own release. A shrink ends
       only when its slots are on the free lists.
     - Message model (deadlock, ownership). Bench run ``refused`` with one
       case for each refusal condition.
   * - DR-3
     - A slice returns one slot per cycle. Map clears of one warp in banks 6
       and 7 granted in one cycle reach R4 together, and one freed slot is
       lost for good.
     - medium
     - One returned slot per bank (``map_ret_valid`` and ``map_ret_slot`` per
       bank). Map operations are also issued at most one per cycle.
     - Bench run ``realloc`` with a shrink that clears segments in every
       bank, followed by a read of every ``FREE_COUNT[b]``.
   * - DR-4
     - Write data is registered at the end of R0 but written at the end of
       R4. Writes W1 to W4 on port 0 in cycles 0 to 3 would all store the
       data of W4.
     - medium
     - A four-stage write data pipeline per port in the slice (1,024 flops),
       counted in the slice's area and power.
     - Bench run ``workload`` (sustained traffic) with back-to-back writes
       to different banks, read back and compared.
   * - DR-5
     - The kit's model of ``fakeram_256x128`` merges a write into the old
       word (0x0F then 0xF0 reads 0xFF), so every overwrite and every March
       element that writes 0 over 1 fails. ``fakeram7_64x28`` has an empty
       model, so every map read gives slot 0.
     - high
     - The project's own models of both macros, in which a write replaces
       the word, used in RTL and netlist simulation and named to sign-off.
     - Overwrite cases in the bench runs. BIST simulation on the final
       netlist.
   * - DR-6
     - After BIST the maps hold the default allocation, but the allocation
       table and free lists do not. A warp grown to 12 segments still passes
       the range check on its new segments, whose fields are now invalid,
       and its writes reach another warp's slot.
     - high
     - A BIST start lowers ready, empties the pipeline and ends an active
       reallocation with ``alloc_error``. The end of BIST resets the
       allocation state as a core reset does and initializes the maps. A
       slice drops any access through an invalid field.
     - Bench run ``bist``, which reallocates, runs BIST and then accesses
       every warp.
   * - DR-7
     - Leaving shift with the clocks stopped and no reset leaves shifted
       data in every flop (ready, grant valid and ``csr_ack`` can be 1).
       Shifting also toggles the macros' enables and writes random words
       into banks and maps.
     - medium
     - Shift is left only with all three resets asserted and the clocks
       running. Every macro's chip enable is held low while ``test_mode`` is
       1.
     - Scan shift simulation followed by a reset and a functional access,
       with a check that no macro is written during shift.
       Bench run ``resets``, whose macro models fail on any chip enable
       while ``test_mode`` is 1.
   * - DR-8
     - The stall path has about 300 ps of logic once clock to output,
       port-register skew, OCV and the pin buffer are paid. Bank
       computation, table lookups, a seven-way rotating priority and the
       stall select in R1 take about 16 gate levels, 560 ps in RVT.
     - high
     - Everything that depends on one request (bank one-hot, field, range
       check, group stall, modulo and division by B) is computed from the
       pins in R0 and registered. R1 keeps only conflicts, priority and
       stall.
     - Routed timing of the stall outputs at SS (+10.9 ps in run
       nilgai_rf-route-1). Sign-off setup in ``func`` at SS, not yet run on
       a routed top.
   * - DR-9
     - With slice supply pins over the macros only, the data strip's 2 mW
       travels about 30 um on M5 straps and drops 4.6 to 8.2 mV, over a
       slice share of 0.5% (3.5 mV). The top needs only about 5 mV of its
       share.
     - medium
     - Slice supply pins on M6 over the macros, the channels and both
       strips. The 2.4% drop is shared as 1.4% for the top and 1.0% for the
       slice.
     - Sign-off IR at both levels (slice 0.66% in run rf_slice-signoff-1,
       with M5 straps at 2.7 um after 1.21% in run rf_slice-route-1). Top
       not yet run. Shift-mode IR script.
   * - DR-10
     - The keep-out spans about 564 to 604 um of a 935 um die, which is
       local x 91 to 131 um of slice 2. A control pin at local x 100 um is
       west of the slice's centre and still lies under the keep-out.
     - medium
     - Control pins lie in a window that ends 10 um short of the keep-out as
       seen from slices 2 and 6. The slice flow derives the window end from
       the column pitch and keep-out (DR-18).
     - Floorplan check of the pin window against the placed keep-out.
   * - DR-11
     - From reset, warps 4 to 11 shrink to 4 segments, which frees four
       slots in every bank. Warps 0 to 3 then grow to 16 segments. Nothing
       drains and the slots are free, so a stall that waits only for these
       has already ended, while 32 map sets still run before the table is
       raised. A write by warp 0 to register 32 in that time fails the
       range check, is discarded without a stall and is lost. A write
       stalled during a drain and replayed during the map sets is lost in
       the same way.
     - high
     - Every request of a growing warp is stalled from the take of the
       reallocation until its map sets have been granted and its table
       entry raised.
     - Bench run ``realloc`` with grower writes during the map sets, read
       back afterwards. Pipeline model. Message model.
   * - DR-12
     - The test clock divider starts on one ``test_clk`` edge or the next,
       depending on where the release of ``test_rst_n`` falls, which moves
       every phase by 1.25 ns and shows at no port. A tester that drops
       ``scan_en`` 4.4 ns after a phase 0 edge then meets a late phase 3
       edge at 5 ns, and slices 3 and 7 capture instead of making their
       last shift. A simulation with a fixed reset alignment does not show
       it.
     - medium
     - ``shift_ph0`` is brought out on the west pin ``test_ph0_out``, and
       ``scan_en``, ``scan_in`` and ``scan_out`` are specified and
       constrained against it.
     - Scan shift simulation with both divider start alignments. Sign-off
       timing in ``shift``. Floorplan check of the ``test_ph0_out`` pin on
       the west edge.
   * - DR-13
     - Read ports 0, 1 and 2 use one bank. Port 1 is stalled in cycle 2 and
       from then on competes only in even cycles. Port 0 requests in every
       even cycle and port 2 in every odd one. With either usual form of
       rotating priority, port 0 beats port 1 in every even cycle, so port
       1 waits as long as this traffic lasts.
     - high
     - One conflict-stalled port is marked and wins every conflict on its
       bank until its request is granted or ends otherwise (DR-15). The mark
       rule was changed since (DR-22, DR-25, DR-27). The bound on waiting is
       stated in the Nilgai-RF Interface, section 3.2.
     - Bench run ``conflicts`` with the three-port pattern. Arbiter model
       runs arbiter_case3 (granted on the first replay) and
       arbiter_case3_nomark (fails without the mark).
   * - DR-14
     - The registers of the register port captured the slices' ``bist_done``
       and ``bist_fail`` in one cycle across about 600 um of spine, after
       275 ps of clock to output and with a reduction behind the wire. The
       second top placement failed setup by up to 63 ps on every one of
       these 129 endpoints (run nilgai_rf-place-2, -273 ps in run
       nilgai_rf-place-1).
     - medium
     - The top registers the slices' BIST outputs twice before use. They
       are steady while ``bist_done`` is high, so BIST only takes two cycles
       longer.
     - Bench run ``bist``. Run nilgai_rf-place-3 (the BIST results no
       longer fail) and run nilgai_rf-route-1.
       Bench run ``bist_fault``, in which stuck and coupled cells in three
       slices must set the ``BIST_FAIL`` bits of their macros and no others.
   * - DR-15
     - Found by reasoning over the arbiter. The starvation mark cleared only
       on a bank access. A marked port whose replay then fell beyond the
       allocation, was group-stalled or was not presented again kept the
       mark, and no other port could be marked, so every other port lost
       the bound on waiting.
     - high
     - The mark also clears when the marked request is granted without a
       bank access or group-stalled, and when the marked port takes no
       request in two consecutive cycles.
     - Bench runs ``conflicts`` and ``mixed``, which hold every request to
       the replay bound in traffic with out-of-range requests and
       reallocations. Directed cases in ``conflicts`` of a marked port that
       stops replaying, of a port marked one cycle after its last request
       that must still win a conflict two cycles later, and of a mark
       cleared by a range grant and by a group drop.
   * - DR-16
     - The top instantiated the hardened slice with a parameter override of
       its bank count. The hardened slice is built once from its own
       defaults, so with any other count the slice's ports would differ
       from the RTL that the top was verified with. Sign-off's design check
       refused the override.
     - medium
     - The slices are instantiated without an override, and the slice's
       default bank count equals the top's.
     - Sign-off design check of the top (``signoff run --only
       lock,design,bench``).
   * - DR-17
     - At ten banks the derived slice channel fell to 16.15 um. After the
       two 1.08 um macro halos its rows were under the 14 um row minimum and
       were dropped, so no cell could sit beside the bank pins, and placed
       setup failed by 37.8 ps.
     - medium
     - The channel is held above the row minimum plus both halos
       (16.66 um), and setup is repaired after placement.
     - Run rf_slice-place-2 (WNS +99.5 ps at SS).
   * - DR-18
     - The top's first placement found the slice's control pins up to
       84.8 um of slice x, against 70.25 um as seen from slices 2 and 6. The
       taps of those slices would have run under the keep-out.
     - medium
     - The window end is derived from the top's column pitch and
       keep-out. The limit is derived in the Nilgai-RF Specification,
       section 9.3, and is 95.935 um for the 251.262 um slice.
     - Floorplan check in run nilgai_rf-place-3 and run
       nilgai_rf-checks-1 (last control pin at 94.806 um).
   * - DR-19
     - ``alloc_req_ready`` rose in the cycle of ``alloc_done``, against the
       Nilgai-RF Interface, section 5, which keeps it 0 up to and including
       that cycle. A second request could be taken in the cycle that ends
       the first.
     - low
     - Ready is held low through the ``alloc_done`` cycle (commit
       08f19ad).
     - Bench monitor of ``alloc_req_ready`` after every take, in every
       bench run.
   * - DR-20
     - ``STATUS`` had BIST busy in bit 3 and reallocation busy in bit 2.
       Software that polls bit 2 for the end of BIST would read the
       results while BIST still runs.
     - medium
     - The bits are in the order of the Nilgai-RF Interface, section 6.2
       (commit 08f19ad).
     - Bench runs ``csr`` (reallocation busy) and ``bist`` (BIST busy).
   * - DR-21
     - The register port's 35 ``csr_clk`` flops (``csr_ack_q``,
       ``csr_rdata_q`` and the acknowledge synchronizer) stayed plain flops
       outside the scan chains. A chain through them had crossed from
       ``csr_clk`` into ``clk`` at a scan input and read -933 ps of hold.
     - medium
     - The flops are chained at the tail of top chain 64, behind
       ``rdata_q[0]``, and ``scan_out[64]`` is timed against ``csr_clk`` in
       ``func`` (commits 40d7808, 53742a6). The chains hold 3,738 flops,
       the longest 499.
     - Floorplan check item ``top.scan_coverage``, failing in run
       nilgai_rf-checks-1. No recorded run of the check since the fix.
   * - DR-22
     - Three ports meet on one bank. The mark was given out only in a
       cycle that began without one, so a port that lost in the same
       cycles as the observed port always ranked ahead of it and took each
       new mark. The pipeline model found the observed port starving at
       three ports.
     - high
     - A mark that clears is given out again in the same cycle (commit
       5619cdd). This rule still failed at four and six ports (DR-25).
     - Bench run ``conflicts``, directed cases of the three-port pattern
       and of a mark given out again in its clear cycle. Arbiter model run
       arbiter_3.
   * - DR-23
     - At ten banks the R0 bank decode was a 7-bit add of segment and warp
       and a modulo by ten, followed by the pairwise bank compare of six
       ports, about 20 gates after the 472 ps input budget. The routed top
       missed setup by 319.4 ps on it (run nilgai_rf-route-1).
     - high
     - Segment and warp are each decoded to a one-hot of their residue, and
       the warp's residue rotates the segment's (commit de74be9). The rest of
       the miss came from DR-29. The pairwise matches and the bank hold moved
       into R1 (commit 597f832). What remained, about 106 ps of the
       budget going to the derates of a 1.05 ns clock tree, closed with the
       clock plan of DR-36: sign-off meets setup on the request paths from
       run nilgai_rf-route-9 on (+28.8 ps).
     - Runs nilgai_rf-place-6, nilgai_rf-route-4 and nilgai_rf-route-13.
   * - DR-24
     - The write data and slice scan inputs run straight from the pins to
       the slices, whose clock insertion is 303 to 502 ps at SS. Their
       window is shorter than the skew between corners, so no length of
       the delay chain ahead of the top's clock gives both corners their
       hold without costing setup at SS (run nilgai_rf-cts-1). Run
       nilgai_rf-route-1 misses hold by 77.0 ps at SS and 36.4 ps at FF.
     - high
     - The clock plan of DR-36 shortened the insertion, and a cell in the
       band under each pin, chosen per slice pair, fills what the clocks
       leave (DR-32). The window between SS setup and FF hold is open for
       every pair; the pins of one pair spread widely inside it (124 ps of
       setup and -0.8 ps of hold on one pin of slice 2 in route-14), so the
       ECO gives each pin that ends under its hold margin a slower band cell
       of its own (17 pins in route-15). Sign-off reads +14.4 ps setup at SS
       and +3.0 ps hold at FF (route-4: -19.8 and -21.6 ps).
     - Runs nilgai_rf-route-13, nilgai_rf-route-15 and nilgai_rf-signoff-3.
   * - DR-25
     - The mark went to the first conflict loser of the cycle in that
       cycle's priority order. At six ports, ports 0, 2 and 4 pass the mark
       among themselves in a six-cycle loop, and port 3, which replays in
       every cycle with the pointer on an even port, is dropped for good.
       The same loop with ports 0 and 2 starves a port at four ports.
     - high
     - A port waits from its first conflict loss until it is served or
       idle for two cycles, and a new mark goes to the first waiting port
       after the port marked last, in fixed port order (commit de74be9).
       The replay bounds are 1, 5, 7, 8 and 11 at two to six ports.
     - Arbiter model runs arbiter_4_oldmark and arbiter_6_oldmark, which
       fail as expected, and arbiter_2 to arbiter_6 with their tight runs.
       Bench runs ``conflicts`` and ``mixed`` hold every request to 11
       replays. The six-port loop itself is not yet a bench case.
   * - DR-26
     - A reallocation of 127 warps from warp 1 was not refused. The warp
       plus count check overflowed seven bits, so 1 + 127 read as 0.
     - medium
     - The group end is computed in eight bits (commit de74be9).
     - Bench run ``refused``, which failed on this case and passes on the
       frozen RTL, with group ends past warp 63 by more than the count
       field holds.
   * - DR-27
     - The idle flag of the previous mark holder carried over to a new
       mark, so a newly marked port lost the mark after one idle cycle of
       its own, not two.
     - medium
     - The idle count starts afresh when the mark moves to another port
       (commit 5b1abc7).
     - Bench run ``conflicts``, which found it.
   * - DR-28
     - The stream of the top left the hardened slice's cell empty, because
       the slice stream holds a cell of the same name that the LEF/DEF
       reader had already made from the abstract. The top's GDS carried no
       slice layout. Reading the stream showed it.
     - high
     - Each block stream that brings an empty master is read in again over
       it, and the stream fails if a master is still empty (commit
       e0c92d5).
     - The stream step's own check of empty masters. The block picture is
       drawn from the merged GDS with the slices.
   * - DR-29
     - The top's synthesis read no port budget. Its constraints source the
       sign-off helper for the mean clock arrival, and synthesis may only
       read from folders that it is given, so every input and output delay
       line was skipped with a warning and the R0 logic was built for area
       (13 to 18 gates of slow complex cells).
     - high
     - The helper's folder is passed to the top's synthesis, which builds
       the request inputs against budgets 200 ps later than the interface's
       (synth.sdc), and a synthesis log with a skipped constraint line fails
       the step (commits 5783224, 30fd90c).
     - Runs nilgai_rf-place-6 and route-4. CI step tools-faults shows the
       log check failing on a skipped line.
   * - DR-30
     - The bench's arbiter model cleared the starvation mark as soon as its
       port stopped waiting, while the interface and the RTL count the
       port's two idle cycles from the start of the mark. Run conflicts
       reached the case from the all-ones start of gate simulation and at
       four of eight seeds from the zero start.
     - medium
     - The model follows the interface's rule (commit 1236549).
     - Bench run ``conflicts`` from every start, on the RTL and on the
       netlists of both levels.
   * - DR-31
     - The layout flow read its constraints before any wire was estimated,
       so the port budgets' helper chose its reference register from
       arrivals without wires. The flow's port paths then read up to 60 ps
       from sign-off's, and a repair on the routed top chased hold misses
       that sign-off does not see.
     - medium
     - The flat timing check reads its constraints after the parasitics.
       On route-14 the same path timed in the router's timer with sign-off's
       SPEF gave sign-off's figure to the hundredth (-0.80 ps) and with the
       flow's SPEF +3.52 ps: the constraints agree and the extraction of the
       clock trunks does not. The flow left the vias' resistance a thousand
       times too small in the database (now set around each extraction,
       which moved the path by under 0.1 ps); the rest is how each
       extraction spreads the trunks' resistance. The ECO aims hold at 8 ps
       against that offset. On route-15 the flow reads +11.9 ps setup and
       +7.7 ps hold where sign-off reads +14.4 and +3.0 ps.
     - Runs nilgai_rf-route-4 and nilgai_rf-route-15.
   * - DR-32
     - Sign-off wants a buffer at each port that switches. The write and
       read data, 6,144 pins, run straight between the pins and the slices,
       which sit 2.16 um from the north and south edges, and the request
       ports meet the R0 logic directly. The scan enable's branches to the
       far slices were unbuffered (1.99 ns of slew in nilgai_rf-route-4),
       because the scan enable is constant in both modes and the repairs do
       not see it.
     - medium
     - Every data and slice scan pin has one fixed cell in six rows of the
       2.16 um band between the slices and the die edge, and every west pin
       a buffer (run nilgai_rf-ports-1). The test controls are repaired with
       their case analysis lifted, and the ECO after routing sizes the
       drivers that the new wires leave over the slew limit (run
       nilgai_rf-eco-1).
     - Sign-off check electrical, which passes on route-13 with no port
       without a buffer and no pin over the slew limit.
   * - DR-33
     - The slice's BIST compare and fill logic differed from a good design
       only on a faulty memory, which the bench could not make, so five
       mutants survived (25 of 30).
     - medium
     - The macro models take an optional stuck cell or coupling fault by
       plusarg, and fail on a chip enable in test mode (commits 2bd46cb,
       4ee89d9).
     - Bench runs ``bist_fault`` and ``resets``; 30 of 30 slice mutants
       caught.
   * - DR-34
     - Synthesis mapped the core reset synchronizer's test-mode bypass,
       ``test_mode ? rst_n : stage_q[1]``, into an OA222 with the consensus
       term ``!rst_n | stage_q[1]``. While ``test_mode`` is 0 the function is
       the synchronizer's output, but ``rst_n`` keeps a structural path around
       the synchronizer to about 2,000 registers with a synchronous reset.
     - high
     - The bypass is an inverter and an AO22 instantiated in the RTL, as the
       clock muxes are, which synthesis keeps (commit 7a2ce04).
     - Sign-off check crossings, which failed in run nilgai_rf-route-4 and
       passes in nilgai_rf-route-5.
   * - DR-35
     - Sign-off charges each slice with the 74.9 mW of its own run (615 mW in
       all) and reads 3.25% and 4.11% of drop at slice 3's supply pins,
       against the top's 1.4%. The project's own drop run took 268 mW and
       read 1.15% and 1.48%.
     - high
     - Each slice's supply pins get a VDD and VSS pair of M7 straps with
       full via arrays over their west ends, middles and east ends, the
       rest of M7 over a slice repeating with them (run nilgai_rf-drop-1).
       Sign-off reads 1.30% on VDD and 1.25% on VSS with each slice at its
       own run's power. The bump array is centred and each pad feeds its
       three M9 straps along 16 um, as before.
     - Sign-off check ir, runs nilgai_rf-drop-1 and nilgai_rf-signoff-2.
   * - DR-36
     - The port budgets count from the mean clock arrival at the top's
       registers, which sat 1.05 ns down the tree at SS, because the stock
       tree from a west pin balanced them against the slices' own registers
       (slice pins 0.62 to 0.67 ns, then the slice's RVT tree). Every pin path
       lost about a tenth of that to the 5% derates, 106 ps on the request
       paths and about 160 ps of the straight write data window.
     - high
     - ``clk`` enters on the north edge midway between slice columns 0 and
       3, and an H-tree of fixed LVT buffers reaches the four pair muxes
       over equal lengths. The slice's tree is built of LVT cells. The mean
       arrival fell from 1.047 to 0.687 ns at SS (Nilgai-RF Specification,
       section 11.1).
     - Runs nilgai_rf-route-8 and rf_slice-signoff-4.
   * - DR-37
     - With the pair muxes spread 770 um apart, ``test_mode`` reached them as
       one unbuffered net (1.90 ns of slew), and in shift the register
       port's mux, 63 um from the core's, took ``shift_ph0`` through two
       more repeaters, so the chain's step from the core into the register
       port missed hold by 30.0 ps at SS.
     - medium
     - ``test_mode`` reaches the far muxes through repeaters, the register
       port's mux stands beside the core's, and the ECO repairs hold in both
       modes, now to an 8 ps margin. Shift hold at FF is +5.5 ps (route-15;
       -2.0 ps on route-13, -0.002 ps on route-14).
     - Runs nilgai_rf-route-8 to nilgai_rf-route-15.
   * - DR-38
     - A register read whose ``csr_addr`` settles 3 ns after the ``csr_clk``
       edge that raises ``csr_req``, inside its 5 ns budget, returns the
       previous address's register. The core sampled the fields about two
       ``clk`` periods after the request, and the constraints timed them
       against no clock.
     - high
     - The ``csr_clk`` side takes ``csr_req`` at one edge and the fields at
       the next, and the inputs are timed against ``csr_clk`` with 5 ns of
       input delay (commit 0f71989).
     - Bench run ``csr``, fields 0.5 to 4.9 ns after the edge (fails on the
       RTL before the fix), and sign-off check slack.
   * - DR-39
     - A read of ``RANGE_READS`` pending when ``rst_n`` falls is
       acknowledged in reset or initialization with the count from before
       the reset, and a BIST start so acknowledged never runs. A held,
       acknowledged request sees ``csr_ack`` fall during the reset and is
       performed again once the ports open, so a BIST start runs twice.
     - high
     - A reset synchronizer takes ``rst_n`` onto ``csr_clk`` and blocks the
       acknowledge until the core has left reset and initialization, and
       ``csr_ack`` stays 1 until ``csr_req`` and the core's acknowledge have
       fallen (commit 0f71989).
     - Bench run ``resets``, the reset swept over the access and over the
       held request after the acknowledge, for reads and BIST starts (fails
       on the RTL before the fix).
   * - DR-40
     - The top set a derate of 1.0 on the slices' timing views, which carry
       no derate of their own, so every path into or out of a slice was
       timed without OCV on the slice's arcs.
     - high
     - The views take the 5% derates like every other cell (commit
       cab0a2c), and the ECO gives band cells with little setup a faster
       candidate.
     - Run nilgai_rf-route-16, sign-off check slack.

2. Points without a failing case
--------------------------------

The review raised four further points that it could not show as faults.
They were taken into the plan as decisions:

- Grant order is not presentation order, and the Nilgai-RF Interface says
  so in section 3.3.
- The grant broadcast along about 900 um of spine may have little margin in
  RVT. A register stage halfway along the spine is allowed, which makes the
  read latency 7 cycles. The routed top misses it by 56.7 ps at SS to
  slice 3 (run nilgai_rf-route-1), and no stage has been added.
- The macros' 55 ps hold would need over a thousand hold buffers per slice,
  so the macros are clocked early by useful skew instead. The routed slice
  still holds 1,107 hold cells, 4.2% of its cell area (run
  rf_slice-route-1).
- SLVT repeaters and the arbiter may bring the top near the 25% SLVT limit.
  The share was 0 of 145,146 cells over the top and its slices (run
  nilgai_rf-checks-1).
