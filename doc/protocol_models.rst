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
group stall, R1 arbitration with rotating priority, the starvation mark
and the two-cycle map reservation, the grant stages R2 to R4, the map
read in R3 and its write-back in R4 as a read-modify-write of the whole
entry, the per-bank return register, the free lists, the allocation
table and the drain wait. Issue replays a stalled request in the cycle
after the stall.

2. Sizes
========

The sizes below are the smallest at which requests collide and the
review cases can occur. Slots per bank equal the number of warps, so
every slot is owned after reset, as in the design.

.. table:: Model sizes

   ===================== ============= ============== ==============
   Item                  Messages      Pipeline       Arbiter runs
   ===================== ============= ============== ==============
   Banks                 3             2              1
   Warps                 2             2              1
   Map fields            2             2              1
   Largest warp          6 segments    4 segments     1 segment
   Request ports         1 (abstract)  1 read, 1 write 2, 3 or 6
   Accessed registers    all           warp 0, seg 0-2 one
   Reallocations         all groups    segments 1-3   none
   ===================== ============= ============== ==============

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

The data check follows one register (warp 0, segment 1 or 2), and every
write of it flips the stored value, so a lost or misplaced write shows.
Order is checked through the data check, because one bank serves one
access per cycle and the stages keep grant order.

4. Results
==========

The runs of ``make -f model/model.mk model`` on the development machine
gave the results below. The build folder (``build/model``) keeps each
run's log.

.. table:: Model runs

   ===================== ================================== ========= ========== ======= ==========================
   Run                   Configuration                      Expected  Verdict    Time    States
   ===================== ================================== ========= ========== ======= ==========================
   messages              as specified                       pass      pass       163 s   3,300,747
   messages_dr2          count check instead of per bank    fail      fail       180 s   3,351,641 (liveness)
   messages_case1        stall ends when sets begin         fail      fail       0 s     224
   pipeline              as specified                       pass      timeout    300 s   not decided
   pipeline_dr1          per-warp drain counter             fail      fail       292 s   1,743,364
   pipeline_dr3          two map ops per cycle, one return  fail      fail       68 s    895,560
   pipeline_dr3_ops      two map ops per cycle, per bank    pass      timeout    300 s   not decided
   arbiter_2             2 ports, N = 1                     pass      pass       9 s     105,408
   arbiter_2_tight       2 ports, N = 0                     fail      fail       0 s     257
   arbiter_3             3 ports, N = 4                     pass      pass       0 s     3,720
   arbiter_3_tight       3 ports, N = 3                     fail      fail       0 s     3,172
   arbiter_3_contract    mark not re-set in its clear cycle fail      fail       0 s     5,224
   arbiter_6             6 ports, N = 12                    pass      timeout    300 s   not decided
   arbiter_6_nomark      6 ports, no mark                   fail      timeout    300 s   not decided
   ===================== ================================== ========= ========== ======= ==========================

The four runs marked timeout are not decided, so ``make model`` fails at
present. The pipeline model is slow per state (about 10,000 states per
second on four threads), and it must be cut further, or its clock
procedure made cheaper, before these runs end inside the limit. The
pipeline_dr1 run ends only 8 s inside the limit.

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
* The starvation mark is assigned again in the cycle in which it clears
  (section 6). The fairness bound counts conflict stalls only, per port,
  and is reset when the port is granted a bank access. Stalls by group
  stall or by a map hold are not counted.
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

6.5 Starvation mark cleared without re-marking
----------------------------------------------

Three read ports on one register, with the mark assigned only in a cycle
that starts without a mark, fail the bound of 8 replays. Port 0 is the
one that starves. Ports are taken as shown, with replays added by the
model (x = new request):

.. table:: Starvation pattern with three ports

   ===== ====== ====== ======
   Cycle Port 0 Port 1 Port 2
   ===== ====== ====== ======
   1     x      x      x
   2     replay        replay
   3     replay
   4            x      x
   5                   x
   6..   pattern of cycles 4 to 6 repeats
   ===== ====== ====== ======

Port 1 wins by rotation. Port 2 conflicts in the same cycles as port 0,
ranks ahead of it after the pointer and takes the mark. In the cycle
port 2 is granted, the mark clears, and port 0, stalled in that cycle, is
not marked. The next free mark goes to port 2 again. With the mark
assigned again in its clear cycle, two ports meet a bound of 1 replay
and three ports a bound of 4 replays (3 fails). The specification must state this, or choose another rule,
before the arbiter is written.

A further point was seen on the way: a mark that clears on any bank
access of the marked port is also cleared by a newer request of that
port, which is granted first because grant order is not presentation
order. The bound is therefore a bound per port. A single request can be
overtaken by newer requests of its own port for as long as issue keeps
presenting them.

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

* The pipeline model in its specified form does not finish in 300 s, so
  ownership, data, order and bounded progress with the specified
  controller are not yet shown there. The unfixed DR-1 and DR-3 variants
  do fail, but the fixed forms are not yet shown to hold.
* The fairness bound at six ports (4 reads and 2 writes, the design's
  count) is not decided, with or without the mark. The issue-5 pattern
  needs an even port count, so the unfixed case has not yet been seen to
  fail. N is known only for two ports (1) and three ports (4).
