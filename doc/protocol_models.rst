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
pointer and the starvation mark with the rule of the RTL. A port waits
from a drop by rule 4 until it is granted, with or without a bank access,
or dropped by rule 1, or until it has no request in R1 in two consecutive
cycles. When no port is marked or the mark clears, the first waiting port
after the port marked last, in fixed port order, is marked. The mark
clears on a grant or a rule-1 drop of the marked port, or after two
cycles in which it has no request in R1, and is given out again in the
same cycle. A bank hold lasts two cycles per map operation, and a second
operation on the bank can follow at once, so the held cycles come in runs
of even length. Every port presents a dropped request again in the cycle
after the drop. Because the arbiter treats all ports alike but for the
pointer, the ports are renumbered in every cycle so that the pointer
stays on port 0. This removes the pointer from the state.

The idle flags of the mark and of each waiting port are only read
together with the next request of the same port, so the model stores
them already combined with that request. A rule-1 drop acts on the mark
and on the count exactly as a rule-2 grant does, and only adds the
replay that must follow. The four-port run therefore offers rule 2 and
the bank hold but not rule 1, which leaves its verdict unchanged (the
three-port runs offer all four outcomes and give the same bound with
rule 1 left out).

2. Sizes
========

The sizes below are the smallest at which requests collide and the
review cases can occur. Slots per bank equal the number of warps, so
every slot is owned after reset, as in the design.

.. table:: Model sizes

   ===================== ============= ================ ================ ==============
   Item                  Messages      Pipeline         Pipeline ports   Arbiter
   ===================== ============= ================ ================ ==============
   Banks                 3             2                2                1
   Warps                 2             2                2                1
   Map fields            2             2                2                1
   Largest warp          6 segments    4 segments       4 segments       1 segment
   Request ports         1 (abstract)  1, read or write 2, read or write 2 to 6
   Accessed registers    all           warp 0, seg 0-2  warp 0, seg 0-2  one
   Reallocations         all groups    segments 1-3     none             none
   ===================== ============= ================ ================ ==============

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

   ============================== ========================================================== ========
   Property                       Check                                                      Model
   ============================== ========================================================== ========
   Slot owned once                a slot is owned, free, returning or being set, exactly one both
   No access through another slot an access in R4 finds its own warp and segment as owner    both
   Valid field                    a granted access never finds its field invalid             both
   Map macro port                 no bank's map macro is read and written in one cycle       pipeline
   Data and order                 a read sees the last write granted before it               pipeline
   Unexpected message             map_ret with no clear outstanding, alloc_done unasked      both
   Grow stall                     a grower's access to a new segment is never range-dropped  both
   Progress                       the controller returns to idle (liveness)                  messages
   Bounded progress               the controller never spends 8 cycles without progress      pipeline
   Fairness                       a conflict-stalled port is granted within N replays        arbiter
   ============================== ========================================================== ========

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
   messages              as specified                          pass      pass    145 s  3,300,747
   messages_dr2          count check instead of per bank       fail      fail    155 s  3,351,641
   messages_case1        stall ends when sets begin            fail      fail    0 s    817
   pipeline              one port, reallocation                pass      pass    22 s   323,484
   pipeline_ports        two ports, no reallocation            pass      pass    86 s   459,942
   pipeline_dr1          per-warp drain counter                fail      fail    2 s    48,405
   pipeline_dr3          two map ops per cycle, one return     fail      fail    1 s    30,170
   pipeline_dr3_ops      two map ops per cycle, per bank       pass      pass    22 s   319,669
   arbiter_2             2 ports, rules 1 to 4, N = 1          pass      pass    0 s    960
   arbiter_2_tight       2 ports, rules 1 to 4, N = 0          fail      fail    0 s    193
   arbiter_3             3 ports, rules 1 to 4, N = 5          pass      pass    9 s    51,456
   arbiter_3_tight       3 ports, rules 1 to 4, N = 4          fail      fail    8 s    48,564
   arbiter_3_anyhold     3 ports, holds of any length, N = 12  fail      fail    16 s   70,075
   arbiter_4             4 ports, rules 2 to 4, N = 7          pass      pass    95 s   437,088
   arbiter_4_tight       4 ports, rules 2 to 4, N = 6          fail      fail    76 s   373,070
   arbiter_5             5 ports, rule 4, N = 8                pass      pass    3 s    53,172
   arbiter_5_tight       5 ports, rule 4, N = 7                fail      fail    3 s    49,360
   arbiter_6             6 ports, rule 4, N = 11               pass      pass    49 s   453,078
   arbiter_6_tight       6 ports, rule 4, N = 10               fail      fail    48 s   440,550
   arbiter_3_oldmark     old mark, 3 ports, any hold, N = 12   fail      fail    10 s   47,920
   arbiter_4_oldmark     old mark, 4 ports, N = 12             fail      fail    0 s    7,759
   arbiter_6_oldmark     old mark, 6 ports, N = 6              fail      fail    8 s    100,482
   arbiter_6_nomark      6 ports, no mark                      fail      fail    3 s    33,920
   arbiter_case3         DR-13 pattern, N = 1                  pass      pass    0 s    204
   arbiter_case3_nomark  same pattern, no mark                 fail      fail    0 s    40
   ===================== ===================================== ========= ======= ====== =========

The state count of a failing run is the count at which the first error
was found, and varies from run to run with four threads. The machine was
shared with other jobs during these runs. The two message runs use more
than half of the limit and are the first to cut if the limit is reached.

The bound N per port count is given below. It counts the rule-4 drops
of a port that presents its request again in the cycle after each drop,
before that port is granted. Each bound passes at N and fails at N - 1.
At five and six ports only rule 4 is offered, because a run with rule 2
and the bank hold did not finish within 300 s at five ports (bound 16).

.. table:: Replay bound with the waiting-port mark

   ===== == ==================== ==================================
   Ports N  Outcomes offered     Runs
   ===== == ==================== ==================================
   2     1  rules 1 to 4, holds  arbiter_2, arbiter_2_tight
   3     5  rules 1 to 4, holds  arbiter_3, arbiter_3_tight
   4     7  rules 2 to 4, holds  arbiter_4, arbiter_4_tight
   5     8  rule 4               arbiter_5, arbiter_5_tight
   6     11 rule 4               arbiter_6, arbiter_6_tight
   ===== == ==================== ==================================

The holds and rule 2 raise the bound where they were checked. At three
ports rule 4 alone gives 4, and at four ports 6, against 5 and 7 with
them. The bounds at five and six ports are therefore lower limits for a
bank that also sees map operations and out-of-range requests.

The runs at two to five ports model arbiters of that many ports, whose
pointer rotates over those ports alone, so their figures (8 at five ports,
and 4 and 6 with rule 4 alone at three and four) are not the block's, whose
pointer rotates over all six ports also when some are idle.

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

6.5 First-loser mark at four and six ports
------------------------------------------

The first mark rule gave the mark to the first conflict loser of the
cycle in that cycle's priority order. With it, the arbiter model finds no
replay bound at four or six ports (runs ending in _oldmark). At six ports it fails the bound of 6 stated in the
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
the arbiter_3_oldmark run then fails a bound of 12 in the same way.

The waiting-port mark of the present RTL keeps port 3 waiting through the
loop and reaches it after at most five other marks, so the same bench
trace is now expected to pass. Bench test: drive the loop above on one
bank from the first cycle after the ports open, and expect port 3 to be
granted within 11 replays.

6.6 Review case DR-13 without the mark
--------------------------------------

The pattern of review case DR-13 is modelled with six ports: port 0 presents
a request in every cycle with an even pointer, port 2 in every cycle with
an odd pointer, and port 1 one request in a cycle with an even pointer,
which it replays. Without the mark, port 1 is dropped on every replay,
because port 0 ranks ahead of it from every even pointer. The run
arbiter_case3_nomark fails at the second drop, and the pattern repeats. With the mark, port 1 is marked after its first drop and is
granted on its first replay (arbiter_case3, bound 1). Bench test: the same
pattern on read ports 0 to 2 with one register, port 1 granted on its
first replay.

6.7 Bank holds of any length
----------------------------

If the bank hold could last one cycle or three, the waiting-port mark
would have no bound either. The run arbiter_3_anyhold lets the hold
change freely in every cycle and fails a bound of 12 at three ports. Its
trace repeats every six cycles with the hold pattern held, held, held,
free, held, free. The marked port presents its replays only in held
cycles, so it keeps the mark without being granted, and the observed port
loses both free cycles of every period to the rotating priority. Map
operations cannot make this pattern, because each holds its bank for two
consecutive cycles and a second operation on the bank can start at the
earliest right after the first, so the held cycles always come in runs of
even length and the free cycles alternate in parity. The marked port
then meets a free cycle within two free cycles. The bound therefore rests
on the two-cycle hold. A change of the map hold length must be checked in
the model again.

7. Left out and open
====================

The models leave out the points below.

* Core reset, BIST and their abort of a reallocation.
* The register port, map initialization and the 73-cycle start.
* Row-in-slot addressing and the eight map replicas (one replica is
  modelled, because all eight receive the same grants).
* In the pipeline model, accesses by warp 1 and to segment 3, and
  reallocations to 0 or 4 segments.
* The write data pipeline of the slice (data travels with the grant).

The open items are:

* The bounds at five and six ports cover rule 4 only (section 4). With
  rule 2 and the bank hold the five- and six-port runs do not end in
  300 s, so the bound for such traffic is not known there.
* Every port replays in the cycle after its drop. A port that gives up a
  dropped request, which the interface forbids, is not modelled, so the
  two-cycle idle clear of waiting and of the mark is never reached in
  these runs.
* The pipeline run does not check two ports during a reallocation, and
  the pipeline_ports run does not reallocate (section 2).
* The traces of sections 6.3 and 6.4 were found by the first form of the
  pipeline model, with one read and one write port. The present runs fail
  on the same properties, with the traces in their logs.
