.. ------------------------------------------------------------------
.. protocol_models.rst    Murphi models of reallocation and pipeline
.. ------------------------------------------------------------------

=====================================
Nilgai-RF protocol models
=====================================

1. Models
=========

Two Murphi models check the reallocation and replay rules of the
specification before the arbiter and the reallocation controller are
written. Both are checked with Rumur (Debian package ``rumur``), whose
generated C is compiled with ``-O2 -mcx16`` and run with four threads.
``make -f model/model.mk model`` runs every configuration listed in
section 4, each with a limit of 300 s, and fails when a run times out,
crashes or gives a verdict other than the one expected. It runs outside
CI. Idle fields (empty pipeline stages, the controller's targets, the
mark) are undefined so that they do not multiply the state count.

The message model (``model/murphi/realloc_messages.m``) holds the
request, check, donor lowering, drain, map clear, map return, free list,
map set, table raise and alloc_done exchange, and the stall and replay of
accesses by warps in the group. Time is not modelled. Accesses and map
operations of one bank travel in one queue in grant order, and slice 0's
returns travel in one queue per bank. A message that arrives in a state
that does not expect it is an error.

The pipeline model (``model/murphi/pipeline.m``) advances the whole top
and one slice replica by one clock per rule: R0 take with range check and
group stall, R1 arbitration with rotating priority and the starvation
mark, the two-cycle map reservation, the grant stages R2 to R4, the map
read in R3 and its write-back in R4 as a read-modify-write of the whole
entry, the per-bank return register, the free lists, the allocation
table and the drain wait. Issue replays a stalled request in the cycle
after the stall.

The arbiter model (``model/murphi/arbiter.m``) holds only R1 on one bank:
the request registers of every port, the replay loop, the rotating
pointer and the starvation mark with the rule of the RTL. The mark clears
on a bank access grant, a range grant or a group stall of the marked
port, or after two cycles in which the marked port has no request in R1,
and it is given to the first conflict loser in that cycle's priority
order in the same cycle. Because the arbiter treats all ports alike but
for the pointer, the ports are renumbered in every cycle so that the
pointer stays on port 0. This removes the pointer from the state.

2. Sizes
========

The sizes below are the smallest at which requests collide and the
review cases can occur. Slots per bank equal the number of warps, so
every slot is owned after reset, as in the design.

.. table:: Model sizes

   ===================== ============= ================ ============== ==============
   Item                  Messages      Pipeline         Pipeline ports Arbiter
   ===================== ============= ================ ============== ==============
   Banks                 3             2                2              1
   Warps                 2             2                2              1
   Map fields            2             2                2              1
   Largest warp          6 segments    4 segments       4 segments     1 segment
   Request ports         1 (abstract)  1, read or write 2, read or write 2 to 6
   Accessed registers    all           warp 0, seg 0-2  warp 0, seg 0-2 one
   Reallocations         all groups    segments 1-3     none           none
   ===================== ============= ================ ============== ==============

The pipeline model in its first form (one read and one write port with
reallocation, two watched registers) did not finish in 300 s. It was cut
as listed below, and each cut leaves out what is stated with it.

* The access traffic is split in two runs. The pipeline run has one port
  that reads or writes, with reallocation. It leaves out two accesses
  meeting in R1 while a reallocation is active, so a conflict between a
  donor access and another port's access during the drain is not
  checked. The pipeline_ports run has two ports that each read or write,
  without reallocation, and checks data and order across a bank conflict.
  Arbitration itself is checked in the arbiter model.
* Data is followed for warp 0, segment 1 only (the first form also
  followed segment 2). Segment 1 is cleared and set again by the
  reallocations, so data across a change of slot is still checked. Data
  of a register in map field 1 is not followed, but ownership of its
  slot is checked on every access.
* Bank words of registers that are not followed are undefined, and a
  replayed request keeps only its warp, segment and direction, because
  R0 computes the rest again. An access in R4 keeps only its own map
  field. These cuts remove no behaviour.

3. Properties
=============

The properties are listed below with the model that checks them.

.. table:: Properties

   ================================ ========================================================== ==========
   Property                         Check                                                      Model
   ================================ ========================================================== ==========
   Slot owned once                  a slot is owned, free, returning or being set, exactly one both
   No access through another slot   an access in R4 finds its own warp and segment as owner   both
   Valid field                      a granted access never finds its field invalid            both
   Map macro port                   no bank's map macro is read and written in one cycle     pipeline
   Data and order                   a read sees the last write granted before it             pipeline
   Unexpected message               map_ret with no clear outstanding, alloc_done unasked    both
   Grow stall                       a grower's access to a new segment is never range-dropped both
   Progress                         the controller returns to idle (liveness)                messages
   Bounded progress                 the controller never spends 8 cycles without progress    pipeline
   Fairness                         a conflict-stalled port is granted within N replays       arbiter
   ================================ ========================================================== ==========

The data check follows one register (warp 0, segment 1), and every
write of it flips the stored value, so a lost or misplaced write shows.
Order is checked through the data check, because one bank serves one
access per cycle and the stages keep grant order.

4. Results
==========

The runs of ``make -f model/model.mk model`` on the development machine
gave the results below. The build folder (``build/model``) keeps each
run's log.

.. table:: Model runs

   ===================== ===================================== ========= ======= ====== =========
   Run                   Configuration                         Expected  Verdict Time   States
   ===================== ===================================== ========= ======= ====== =========
   messages              as specified                          pass      pass    164 s  3,300,747
   messages_dr2          count check instead of per bank       fail      fail    172 s  3,351,641
   messages_case1        stall ends when sets begin            fail      fail    0 s    841
   pipeline              one port, reallocation                pass      pass    27 s   323,484
   pipeline_ports        two ports, no reallocation            pass      pass    104 s  459,942
   pipeline_dr1          per-warp drain counter                fail      fail    0 s    5,929
   pipeline_dr3          two map ops per cycle, one return     fail      fail    2 s    36,764
   pipeline_dr3_ops      two map ops per cycle, per bank       pass      pass    26 s   319,669
   arbiter_2             2 ports, N = 1                        pass      pass    0 s    32
   arbiter_2_tight       2 ports, N = 0                        fail      fail    0 s    8
   arbiter_3             3 ports, N = 4                        pass      pass    0 s    426
   arbiter_3_tight       3 ports, N = 3                        fail      fail    0 s    398
   arbiter_3_outcomes    3 ports, rules 1 to 3 too, N = 12     miss      fail    8 s    42,924
   arbiter_4             4 ports, N = 12                       miss      fail    0 s    7,000
   arbiter_5             5 ports, N = 7                        pass      pass    1 s    21,520
   arbiter_5_tight       5 ports, N = 6                        fail      fail    1 s    20,800
   arbiter_6             6 ports, N = 6                        miss      fail    7 s    101,778
   arbiter_6_nomark      6 ports, no mark                      fail      fail    3 s    35,584
   arbiter_case3         issue-5 case 3 pattern, N = 1         pass      pass    0 s    150
   arbiter_case3_nomark  same pattern, no mark                 fail      fail    0 s    40
   ===================== ===================================== ========= ======= ====== =========

The state count of a failing run is the count at which the first error
was found, and varies from run to run with four threads. The machine was
shared with other jobs during these runs. The two message runs use more
than half of the limit and are the first to cut if the limit is reached.

The bound N per port count is given below for requests that all reach
rule 4. Where no bound exists, a repeating trace was found.

.. table:: Replay bound with the RTL mark rule

   ===== ============ =================================================
   Ports N            Runs
   ===== ============ =================================================
   2     1            arbiter_2, arbiter_2_tight
   3     4            arbiter_3, arbiter_3_tight (none with a map hold)
   4     none         arbiter_4
   5     7            arbiter_5, arbiter_5_tight
   6     none         arbiter_6, also failed at N = 12 and N = 40
   ===== ============ =================================================

5. Decisions
============

The writer of the models had to decide the points below. Each is either
stated by the specification or must be added to it.

* The range check in R0 of a request taken in the same cycle as a
  reallocation uses the old table. Such a donor request can be granted in
  the next cycle, so the drain must cover requests in R0 at the take as
  well as those in R2 to R4.
* Accesses and map operations of one bank take effect in grant order,
  and a map operation holds its bank for two cycles. A donor access
  granted before a map clear therefore reaches R4 before the clear, and
  the drain wait carries no ownership role in either model.
* The table of growing warps is raised at the end of the cycle in which
  the last map set is granted. No access can read the map before the set
  is written, because the two-cycle hold stalls accesses to that bank.
* Map operations are issued in warp order, then segment order, and a map
  set takes the lowest free slot of its bank.
* The starvation mark follows the RTL (section 1). The fairness bound
  counts drops by rule 4 only, per port, and starts again when the port
  is granted, with or without a bank access, or dropped by rule 1. Drops
  by a map hold are not counted. A replay may meet a different rule than
  its first presentation, because the table, the group stall and the
  hold can change in between.
* The segment check (segments at most 4B) is applied in both variants of
  the message model. The field wrap of an oversized request is not
  modelled.

6. Counterexamples
==================

Each counterexample below is written as a directed testbench case. Cycle
numbers count from the first input shown.

6.1 Grow stall (unfixed)
------------------------

With the group stall ending when the map sets begin, the message model
fails at 224 states:

#. Request warp 0, count 1, segments 1 (shrink from 3). Clears go out,
   both slots return, alloc_done.
#. Request warp 0, count 1, segments 2 (grow back). The check passes on
   the returned slots, no clear is needed, and the controller enters the
   map set step.
#. Warp 0 reads segment 1. It is not stalled, the table still says 1
   segment, and the access is range-dropped. Issue sees no stall and
   never replays it.

The specification answers with the group stall from the take until the
table is raised. Bench test: shrink warps 4 to 11 to 4 segments, grow
warps 0 to 3 to 16 segments, and write r32 of warp 0 in every cycle of
the grow. Every write must be stalled until alloc_done, and the value
must read back after it.

6.2 Refusal check (unfixed)
---------------------------

With a total count check, the message model's liveness property
(controller returns to idle) is violated. The shortest case at this size
is: shrink warp 0 to 2 segments (bank 2 receives a slot), then grow
warp 1 to 4 segments (needs bank 1). The count check passes (one needed,
one free) and the controller waits for a bank 1 slot that nothing will
return. The specification refuses it because bank 1 needs more than it
has free plus released. Bench test: the review's case at B = 8 (shrink
warps 0 to 3 to 6 segments, then grow warps 4 and 5 to 12) must give
alloc_done with alloc_error at once and leave ALLOC and FREE_COUNT
unchanged.

6.3 Two map clears in one cycle (unfixed)
-----------------------------------------

With two map operations per cycle and one return register per slice,
slot conservation fails at 895,560 states, 19 cycles in:

* cycle 0: request warp 0, segments 1. Warp 0's segment 1 (bank 1) is
  cleared and returned.
* cycle 8: request warp 1, segments 3. Warp 1's segment 2 is set in
  bank 1, field 1, on the returned slot.
* cycle 13: request warp 1, segments 1. The clears of segment 1 (bank 0)
  and segment 2 (bank 1) are granted in the same cycle and reach R4
  together. One return is kept, the other slot is lost.

The design grants one map operation per cycle and returns one slot per
bank. Bench test: clear segments in two banks back to back, then read
every FREE_COUNT through the register port.

6.4 DR-1, drain counted per warp (unfixed)
------------------------------------------

With the plan's drain counter (wait until no access of a donor warp is in
flight), the pipeline model reports no progress for 8 cycles. The trace
(ports: port 0 reads, port 1 writes, warp 0 only):

* cycles 2 and 3: accesses of warp 0 segment 1.
* cycle 4: request warp 0, segments 1 (shrink from 2). The table is
  lowered.
* cycles 6 and 9: port 1 writes warp 0 segment 0, which warp 0 keeps.
  Each write is granted after the take and restarts the wait.
* cycle 13: still in the drain step, 9 cycles after the take.

An access of a kept register in every third cycle is enough to hold the
drain open for good. The specification waits only for accesses that were
checked against the old table. Bench test: shrink a warp while one port
reads a register it keeps in every cycle, then grow another warp from the
released slots. alloc_done must follow the returns within a few cycles.

6.5 Starvation mark at four and six ports
-----------------------------------------

With the mark rule of the RTL, the arbiter model finds no replay bound at
four or six ports. At six ports it fails the bound of 6 stated in the
interface and also a bound of 40. The trace repeats with a period of six
cycles, so one port is dropped for good. Port 3 presents one request in
every cycle with the pointer on an even port. Ports 0, 2 and 4 take turns
with the mark, each presenting a request in two of the three even cycles
of a period. The table shows the requests in R1 (x) in one period and the
port that holds the mark at the start of the cycle.

.. table:: Starvation loop with six ports

   ===== ======= ==== ============ ====== ============ ==========
   Cycle Pointer Mark Requests     Winner Dropped      Next mark
   ===== ======= ==== ============ ====== ============ ==========
   0     0       4    0, 3, 4      4      0, 3         0
   1     1       0    none
   2     2       0    0, 2, 3      0      2, 3         2
   3     3       2    none
   4     4       2    2, 3, 4      2      3, 4         4
   5     5       4    none
   ===== ======= ==== ============ ====== ============ ==========

Every drop in the loop is a replay in the cycle after the stall, and
every grant is followed by a new request of that port two cycles later.
Each time the mark clears, another dropped port lies nearer after the
pointer than port 3. Port 3 is odd and is only ever in R1 when the
pointer is even, so one of the even ports always ranks ahead of it. The
same loop with ports 0 and 2 fails at four ports. Three and five ports
have no such loop when every request reaches rule 4 (bounds 4 and 7), but
at three ports a bank hold (rule 3) shifts the phase of the replays, and
the arbiter_3_outcomes run then fails a bound of 12 in the same way.

The mark rule must be changed before the bound of the interface can hold.
The models show only the fault. A rule that gives the mark to the first
loser after the port that held it, or to the port that has waited
longest, has not been checked. Bench test: drive the loop above on one
bank from the first cycle after the ports open, and expect port 3 to be
granted within six replays. It will fail on the present RTL.

6.6 Issue-5 case 3 without the mark
-----------------------------------

The pattern of issue-5 case 3 is modelled with six ports: port 0 presents
a request in every cycle with an even pointer, port 2 in every cycle with
an odd pointer, and port 1 one request in a cycle with an even pointer,
which it replays. Without the mark, port 1 is dropped on every replay,
because port 0 ranks ahead of it from every even pointer. The run
arbiter_case3_nomark fails at the second drop, and the pattern repeats. With the mark, port 1 is marked after its first drop and is
granted on its first replay (arbiter_case3, bound 1). Bench test: the same
pattern on read ports 0 to 2 with one register, port 1 granted on its
first replay.

7. Left out and open
====================

The models leave out the points below.

* Core reset, BIST and their abort of a reallocation.
* The register port, map initialization and the 72-cycle start.
* Row-in-slot addressing and the eight map replicas (one replica is
  modelled, because all eight receive the same grants).
* In the pipeline model, accesses by warp 1 and to segment 3, and
  reallocations to 0 or 4 segments.
* The write data pipeline of the slice (data travels with the grant).

The open items are:

* The replay bound stated in the interface (six replays at six ports)
  does not hold for the RTL's mark rule (section 6.5). The arbiter_3_outcomes,
  arbiter_4 and arbiter_6 runs are kept as listed misses: ``make model``
  prints them and passes while they fail as expected, and each must be
  turned into an expected pass once the rule is changed.
* The pipeline run does not check two ports during a reallocation, and
  the pipeline_ports run does not reallocate (section 2).
* The traces of sections 6.3 and 6.4 were found by the first form of the
  pipeline model, with one read and one write port. The present runs fail
  on the same properties, with the traces in their logs.
