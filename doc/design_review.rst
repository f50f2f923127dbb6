Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Only
faults that could be shown by a failing case were kept. The plan was then fixed
as listed below, and the same rules apply to any later change of the
architecture. The bench runs named here are those of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Key K holds a 128-byte packet in cells c1 and c2 when a second packet
       arrives. Rewriting c1's descriptor from the entry loses c2. The first
       packet replays cut short and c2 leaks.
     - Serious
     - The lookup runs at the last beat, packets are linked through the tail
       packet's last cell, and the entry keeps that cell's byte count.
     - Bench run multicell
   * - 2
     - Back-to-back misses in way A keep state macro A busy. An install reads
       A, and the install and the lookup both write words built from the same
       old value. One update is lost and the buffer does not drain.
     - Serious
     - The lookup's W stage is the only writer. Other requests are merged in
       W, the write buffer coalesces by address, new entries alternate ways,
       and ``install_ready`` falls while the request registers are full.
     - Pipeline model, bench runs one_way and workload
   * - 3
     - K is in ``REPLAY`` with one packet in cell a. The engine reads a's
       descriptor, an append links b to a, and the engine then frees a and
       drains K, so b is stranded or the free list reaches a live cell.
     - Serious
     - A round closes only if the entry's tail is still the last cell
       replayed, checked in W. The tail cell is freed only at the close, and
       an append also moves the engine's tail.
     - Message and pipeline models, bench run round_end
   * - 4
     - With a 20-cycle loop and a flagged packet every 10 cycles, per-round
       counts of 1 and 1 never equal the total of 3, and a dropped flagged
       packet is not counted. The rule stays pending or activates early.
     - Serious
     - Every flagged arrival is counted across rounds, parked or dropped, and
       the count is returned modulo 2048. An install without an entry is
       answered at once, and a flagged arrival without an entry opens one
       without an upcall. The count was later changed, see second review
       case 3.
     - Message model, bench runs round_end and workload
   * - 5
     - The free list runs dry at cell 10 of a 1,500-byte packet whose first
       cell is already K's tail. Its cells are reused by another key, and two
       lists share a cell. A new key with staging full stays ``PARKED``
       without an upcall.
     - Serious
     - Packets are linked only at the last beat, so a dropped packet is not
       linked. Staging rows are reserved in W, and a new key gets no entry
       without a slot.
     - Bench run fill
   * - 6
     - The entry word needs 67 bits in ``REPLAY`` and keeps the action only
       while ``DRAINED``. A round restarted while the engine is full loses the
       action, and the entry is held forever.
     - Serious
     - A 64-bit word keeps the action in every state. A round starts only when
       a list can take it, and the case of no free list was later given the
       ``QUEUED`` state, see second review case 4.
     - Bench run restart
   * - 7
     - ``rst_n`` falls in beat 10 of a 47-beat replay. The ready flip-flops
       take a transfer into logic in reset, and the replay stops without
       ``tlast``, so the neighbor joins the open packet to another key's.
     - Serious
     - Ready and valid outputs are gated by the synchronized reset, each
       stream carries a first-beat bit, receivers discard up to the next first
       beat, and ``STATUS.core_reset`` reports the reset.
     - Bench run core_reset
   * - 8
     - The banks put 48 mW in about 165 x 168 um, about 2 W/mm2 with the
       buses, which scales to a 3.4% drop with one feed point per bump.
     - Serious
     - Each bump is modelled as feed points across its 16 um pad, which
       scales to about 1.6%, and the straps over the banks are sized and
       checked first.
     - Sign-off static drop analysis in both outlines, with the activity of
       bench run workload. Not run yet, because no layout has reached it
   * - 9
     - Aging reads a state word that still holds its power-up bits and frees a
       garbage list.
     - Minor
     - The reset pass writes ``FREE`` into both state macros.
     - Four-state check (``make fourstate``), bench run core_reset
   * - 10
     - A second install for a key in ``REPLAY`` or queued starts a second
       list, whose cells are replayed and freed twice.
     - Minor
     - The second install is counted and ignored.
     - Bench run one_way
   * - 11
     - The first APB access after an APB reset is missed, because the slave
       leaves reset two cycles after the bus.
     - Minor
     - The slave takes an access in its access phase.
     - Bench run apb_reset
   * - 12
     - A controller that blocks on an install while four finished lists wait
       on drained deadlocks.
     - Minor
     - ``drained_ready`` and ``install_ready`` never depend on each other.
     - Bench run drained_hold
   * - 13
     - A 30 to 50 ps macro clock lead at SS is 17 to 29 ps at FF, which leaves
       each of about 3,000 macro inputs 11 to 23 ps short of its 68 ps hold
       need.
     - Minor
     - The clock lead is 40 to 60 ps at SS, and one or two hold cells per macro input
       are budgeted in the channels.
     - Sign-off hold at the fast corner after clock tree synthesis and
       routing. Not run yet, because no layout has reached it
   * - 14
     - The named registers come to about 8,300 flip-flops against the 7,000
       planned, and the cell area is low.
     - Minor
     - The plan uses 9,000 flip-flops and 9,000 um2, and only control
       flip-flops have a reset. The first synthesis then found 13,020
       flip-flops at ``CAM_DEPTH`` 16, and the plan's Size section now rests
       on it.
     - First synthesis, sign-off cell count

Second review
-------------

The fixes above changed the entry protocol, and the revised plan was reviewed
again under the same rules. Each case below led to a change that the
specification now contains.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An unflagged miss of K is still on its way when K's rule becomes
       pending. The parked list replays and drains with a count equal to the
       pipeline's, so the rule activates, and the late miss is parked behind
       packets that the active rule already forwards.
     - Serious
     - When a rule becomes pending, the pipeline sends a marker down the miss
       path behind the earlier misses, counted as flagged packet number 1, so
       no drained count can match before the marker is looked up.
     - Bench runs workload (markers held back while drained messages return)
       and drained_hold
   * - 2
     - K's entry is ``DRAINED`` and its rule is removed. The next unflagged
       miss of K finds the entry and gets neither a replay, since no rule is
       pending, nor an upcall, since the entry exists.
     - Serious
     - After the marker has been seen, an unflagged miss on a ``DRAINED`` entry
       returns it to ``PARKED`` with an upcall. An install on a ``DRAINED``
       entry is answered at once.
     - Bench run rule_removed
   * - 3
     - A flagged packet dropped before its lookup never reaches the entry's
       count. The drained count then stays below the pipeline's, and the rule
       is pending forever.
     - Serious
     - The pipeline's running count travels with each flagged packet in
       ``miss_tuser[148:138]``, and the entry stores the last count received.
     - Bench runs aging and restart
   * - 4
     - A flagged packet for a ``DRAINED`` entry while all four replay lists
       are busy is dropped, although the buffer has free cells.
     - Minor
     - The ``QUEUED`` state parks such packets, and the aging scan starts the
       round when a list becomes free.
     - Bench run restart
   * - 5
     - The drained message leaves when the round closes, while the round's
       last packet still waits in the output queue behind a low
       ``replay_tready``. The rule activates and new packets of K overtake it.
     - Serious
     - The drained message is held until the round's last beat has
       transferred on the replay port. Drained messages also leave in the
       order of their closes, so the message of an empty round on another list
       cannot overtake the key's earlier beats.
     - Bench run drained_hold. Every run checks each drained message against
       the packets of its key still to be replayed

Third review
------------

The three-stage lookup, its issue order, the CAM's registered write, the aging
scan's priority, the count of a dropped packet, the registered clock-gate
enables with the replay output stage of two entries, and the write hold at the
bank ports were reviewed under the same rules, in three passes: ordinary
operation, limits and errors, and budgets. Each reported fault was then checked
against the RTL. Where the RTL already handled the case and only the plan was
silent, the plan now states the rule. The checks of the first six rows were
directed simulations of ``fmp_lookup`` alone, each also run with the rule
removed to show that it fails then. They are not part of the bench yet.
Findings 7 and 12 were faults of the RTL. Each now has a bench run that failed
on the former RTL and passes on the fixed one.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Misses A and B on one key, two cycles apart. B's read of the state
       macro sends A's word into the write buffer, the buffer drains it in the
       next cycle, and B in W finds it neither in the buffer nor as a direct
       write, so B takes the word from before A.
     - Serious
     - The RTL records every state-macro write, drains included, as the
       previous cycle's write. The plan now says so.
     - Directed simulation of the lookup alone; bench runs one_way and
       workload at full rate
   * - 2
     - B updates a buffered entry in the cycle in which that entry drains. If
       the drain frees the entry, B's word is lost.
     - Serious
     - The RTL keeps the updated entry with the new word and drains it later.
       The plan now says so.
     - Directed simulation of the lookup alone
   * - 3
     - A new key falls back to the way into which the pending key drains in
       the same cycle, and both are written into one single-ported key macro.
     - Serious
     - The RTL puts the new key into the pending register instead, and key
       operations wait until it drains. The plan now says so.
     - Directed simulation of the lookup alone
   * - 4
     - An install and an unflagged miss that finds a ``DRAINED`` entry without
       the marker issue one cycle apart, and both take the one free list.
     - Serious
     - W refuses the list that the previous W took, and the miss's entry
       becomes ``QUEUED``. The plan now says so.
     - Directed simulation of the lookup alone
   * - 5
     - Two installs taken after a waiting miss's last beat both pass it.
     - Minor
     - An install passes the waiting miss only while the count of issued
       installs equals the count stored with the miss. The plan now says so.
     - Directed simulation of the lookup alone
   * - 6
     - A bank choice that alternates within one pair puts all 2.5 descriptor
       accesses a cycle on one bank, so pops starve and packets are dropped.
     - Serious
     - The allocator moves its first descriptor bank on every cell taken. The
       plan now gives the budget.
     - Bench run workload (578 to 597 accesses per bank in 1,000 cycles at
       full rate, measured once at seed 1)
   * - 7
     - A key is installed before its upcall copy has read the packet's first
       beats from the banks. The round replays and frees those cells, another
       packet reuses them, and the message carries its bytes.
     - Serious
     - Confirmed. Copies run one at a time behind earlier keys, and nothing
       kept a freed cell for them, so the installed key's message had all its
       data beats wrong. The upcall unit now reports the cells that waiting
       copies have still to read, and the allocator offers none of them.
     - Bench run upcall_reuse (seven, five and three new keys ahead of the
       one installed three cycles after its last beat, upcall port running
       and stalled)
   * - 8
     - The CAM's valid bits survive a core reset, because their clock gates
       open only on a registered write.
     - Serious
     - The valid bits are on the free-running clock with a synchronous reset
       in the RTL.
     - No test aims at it yet
   * - 9
     - After 31 cycles without a scan, closes wait for the scan, which waits
       for a queued start that waits for a list that only a close can free.
     - Serious
     - A start that a scan posted issues without waiting for a list, and one
       that finds its list gone in W puts the entry back in the queue of four,
       so the scan and the other operations go on.
     - Directed simulation of the lookup alone
   * - 10
     - A reset of one clock domain alone leaves the APB request and
       acknowledge toggles misaligned, so an access is repeated or completes
       on a stale acknowledge.
     - Serious
     - The core's acknowledge toggle follows the synchronized request, and an
       access takes effect only while both domains run. An APB reset of at
       least four cycles, as the interface requires, repeats no access.
     - Directed simulation of ``fmp_regs`` alone; bench runs core_reset and
       apb_reset
   * - 11
     - Two new keys in consecutive cycles both reserve the last staging slot.
     - Serious
     - The upcall unit offers its next open slot when the current one is
       taken in the same cycle, and the lookup judges the offer in W.
     - Directed simulation of the lookup with the upcall unit
   * - 12
     - A held park beat, and every upcall read of its bank, can wait while
       park beats enter the same channel in every cycle. A simulation of the
       park writer and the bank ports held a beat for 1,002 cycles while
       64-byte packets streamed into the other banks of its channel.
     - Serious
     - A beat that has been the oldest in the hold for eight cycles claims its
       channel for one cycle: the channel's park beat enters the hold, a
       replay read of its bank is retried, and the beat is written. An upcall
       read waits only for a held beat of its own row. Preferring the other
       channel was not enough, because that channel can hold no free cell.
     - Bench run held_beat (every free cell in one channel; on the former RTL
       a beat waited 325 cycles and upcalls came over 300 cycles after their
       packets, now within 150)
   * - 13
     - The plan's hold arithmetic at the macro inputs leaves out the
       register's clock-to-output, and its budget tables leave out the 5%
       on-chip variation.
     - Minor
     - Open in the plan's budget tables.
     - Open
   * - 14
     - The Clock trees section described the former gate enables.
     - Minor
     - Rewritten for the registered enables and the new tree.
     - Runs 15 to 17

Fourth review
-------------

Three changes of the RTL after the third review were reviewed under the same
rules, in the same three passes: the registered matches of the lookup's W
stage, the claim of a held park beat after eight cycles, and the cells kept
from reallocation while an upcall copy still has to read them. Each case was
worked through the plan and then through the RTL. Where a case needed a
simulation, the bench was run with a monitor bound into the design that counts
the events in question, and with one added case that is not part of the bench.

No fault was found in the registered matches. Misses on one key one and two
cycles apart, a buffered entry that W updates in the cycle in which it drains,
a new entry followed by a miss on its set, and closes and installs that read
one state macro while the other drains all give the selects of the address
compare that they replace. The assertions that compare both are active in the
bench, and none fired in the eight bench runs of this review at seed 1
(workload, one_way, write_buffer, cam, upcall_reuse, held_beat, stress and
core_reset). The monitor saw W take words
from the buffer and from a drain of the previous cycle, and a buffered entry
updated in the cycle of its drain, in bench runs one_way, upcall_reuse and
workload. It saw W correct its compare for an entry created one cycle ahead in
upcall_reuse and held_beat. The set compares of the matches start at registers
and run beside W, so only the buffer's load and drain selects follow W's
decision into them, and the plan's merge loop now names them. None of the
three changes gives ``replay_tready`` a load, so it still reaches the 17
flip-flops of the output stage, and the claim reaches the bank grants from
registers. These budgets were judged from the RTL and the placement of run 19,
because no routed layout of this RTL exists.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The oldest held beat lies in bank X. In its ninth cycle as the oldest,
       when it would claim its channel, the park writer writes the first beat
       of a 64-byte cell in bank X, which the allocator offered because no
       clear cell was prefetched. The claim waits while bank X is written, so
       the beat is written in its eleventh cycle as the oldest, not by the
       ninth as the plan said. While the receiver takes cells only in bank X,
       the beat waits as long as that stream.
     - Minor
     - None in the RTL. The interface already states the rule, a write in the
       next cycle in which the park writer does not write the beat's bank.
       The plan now says that a claim waits for each cell of its bank that the
       allocator offers without a clear cell, and that a stream into that bank
       alone holds the beat.
     - Bench run held_beat reaches the case (10 cycles in which a due claim
       waited, at most 2 in a row, at seed 1), but checks only the upcall
       latency. The stream into one bank is Open
   * - 2
     - Eight new keys of 128 bytes arrive back to back, each installed three
       cycles after its last beat, and 64-byte packets of a parked key stream
       behind them. The rounds free the keys' 16 cells while their copies
       still wait, and the kept cells fill five to seven of the eight prefetch
       slots while the others are being refilled. Three cell starts of the
       stream then find no cell offered, and their packets are dropped and
       counted in ``DROP_NO_CELL`` with 1,010 to 1,012 cells free. The
       interface allows that drop only when a cell start finds no free cell.
       The first beat of every replayed packet is that of a parked packet, so
       the data errors that the bench model then reports in the added case
       come from the drops.
     - Minor
     - A cell start whose take finds the offer empty while the free count is
       not zero now waits, with ``miss_tready`` low, until the allocator offers
       a cell, and the receiver drops a packet for no cell only when the count
       is zero. The same wait covers a burst that takes the cells of one
       descriptor bank faster than its list refills the two prefetch slots.
       The interface states the wait under Cells.
     - Bench tests ``kept_cells`` (this case, 40 packets of the parked key
       behind the eight installed keys, in eight bursts) and
       ``one_bank_cells`` (18 fills down to 17 to 22 free cells, each followed
       by a packet of 3 to 8 cells). On the RTL before the change the first
       dropped 3 packets in its first burst and the second dropped packets
       of its fills and 1 of its 18 packets, at seed 1 in the bench. After it
       neither drops, and ``miss_tready`` falls for at most 3 cycles

Model findings
--------------

The protocol models (:doc:`models`, run by ``make model``) found three
counterexamples against the entry protocol as first written. The block fixes
the first and third, and the second is left to a rule for the rule controller.
The message model still checks its own earlier fixes for the first two
findings, which clear the count at a round close and ignore an install at
``DRAINED``. The block uses neither, so the models do not yet cover the
block's fixes for those two.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rule 1 is removed after it activates, and rule 2 with the same action
       index is installed. A miss sent before rule 2's marker parks with an
       upcall, the install keeps count 1 from rule 1, and the round's drained
       count 1 activates rule 2 while its marker and a parked packet are still
       on the miss port.
     - Serious
     - An install always sets the count to 0. An entry with the marker that
       returns to ``PARKED`` gets count 0 and marker 0.
     - Bench run rule_removed, which installs again after the removal with
       another action index. No run yet installs with the same action index
   * - 2
     - The pipeline's marker opens the entry and its empty round ends. The
       late install finds the entry ``DRAINED`` and starts another empty round,
       which waits in ``QUEUED``. The first drained message activates the rule,
       the host removes it, and the next unflagged miss joins the waiting
       round and is replayed with the removed rule's action.
     - Serious
     - None in the block. The controller removes a rule only after the block
       has answered its install with a drained message, and answers every
       upcall with an install (:doc:`integration`, Rule activation).
     - Bench run rule_removed for the install at ``DRAINED``. The controller
       rule is not model-checked yet
   * - 3
     - A list posts a close naming its tail cell B, and frees B when an append
       moves its tail to cell A. A new miss takes B and links it behind A, so
       the entry's tail is B again, and the close passes with A and the new B
       never replayed.
     - Serious
     - A list that has an outstanding close keeps the cell named in it until
       the answer, even when an append moves the tail.
     - Pipeline model (its fix switch off gives this counterexample), bench
       run round_end
   * - 4
     - A list posts its close naming its tail cell T in the cycle in which an
       append reaches it. The replay engine frees T, since the close is not
       yet registered as outstanding. A new packet takes T and is linked
       behind the appended one before the close issues, and the close passes
       with both packets never replayed.
     - Serious
     - None in the RTL yet. The plan keeps the cell named in a close until
       its answer, which must include the cycle in which the close is posted.
     - Pipeline model (``KEEP_NAMED_CELL_AT_POST`` false gives this
       counterexample). No bench run yet
   * - 5
     - While a close is outstanding, the list keeps its named cell T when an
       append moves the tail, reads the appended cell and holds it. A second
       append writes that cell over T in the kept register, and T is never
       freed.
     - Serious
     - None in the RTL yet. Only the cell named in the close is kept, and a
       later held tail is freed when an append moves past it.
     - Pipeline model (``KEEP_ONLY_NAMED_CELL`` false gives this
       counterexample). No bench run yet
   * - 6
     - The plan's W takes the previous cycle's direct write but not a word
       that the buffer drained in that cycle. A second new key of a set pair
       then overwrites the first one's entry.
     - Minor
     - The RTL takes drained words as well, and the pipeline model checks it.
       The plan's sentence names only direct writes.
     - Pipeline model (``TAKE_LAST_DRAIN`` false gives this counterexample)
   * - 7
     - The plan does not say where a new key goes when the pending-key
       register drains into the same key macro in that cycle. A direct write
       would give the single-ported macro two accesses.
     - Minor
     - The RTL puts the new key into the register, as it does when R reads
       the macro. The plan does not state it.
     - Pipeline model, sets variant (``KEY_WAITS_BEHIND_DRAIN`` false gives
       two accesses to one key macro in a cycle)
