Protocol models
===============

Two Murphi models check the entry protocol and the lookup pipeline that
carries it. The message model (``model/fmp_messages.m``) follows one key's
packets, installs, round ends and drained messages between the block, the
neighbor pipeline and the host, and treats every lookup as one atomic step.
The pipeline model (``model/fmp_lookup.m``) follows the two-stage lookup
cycle by cycle, with its macros, write buffer, bypasses, overflow CAM, request
registers and one replay list. Both run at the smallest sizes at which the
requests of the protocol collide.

Note that the RTL has since split the lookup into three stages (read, compare
and write) and orders misses and installs by the install count at each
packet's last beat. The pipeline model still follows the two-stage lookup with
installs ahead of misses, so the three-stage pipeline and the new order are
covered by the testbench only, not by a model.

Running the models
------------------

``make model`` runs ``model/run.sh``, which is not part of CI. The script
needs the Debian package ``rumur`` and a C compiler, and installs nothing. For
each model it generates the verifier with ``rumur --deadlock-detection stuck
--threads 4``, compiles it with ``cc -O2 -mcx16`` and runs it with a limit of
300 s. A run fails on a violated property, on a cover that is never hit, on a
run-time error in the model and on the time limit. Results and logs go to
``build/model/``.

Each protocol rule that a model found missing is a constant in that model
(``CLEAR_COUNT_ON_CLOSE``, ``IGNORE_INSTALL_AT_DRAINED`` and
``KEEP_TAIL_WHILE_CLOSING``). After the two checks the script runs each model
again with each of its constants set false, and fails unless the verifier
reports a counterexample. This shows that the checks can fail and that every
fix is still needed.

Message model
-------------

The model contains the parts below. Fields that a state does not use are
undefined, so that they do not multiply the states.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Behavior
   * - Wire
     - Sends the key's packets 1 to 3 in order.
   * - Neighbor pipeline
     - Holds the rule state (none, pending, active, removed). A packet misses
       without a rule, is flagged and numbered while the rule is pending, and
       leaves the pipeline while the rule is active. Making a rule pending
       sends the marker with number 1. A drained message whose count equals
       the last number activates the rule.
   * - Host
     - Installs up to two rules with any of two action indexes, writing the
       pipeline first or the block first. It answers an upcall with a new rule
       or, while a rule is pending or active, with the same install again, or
       declines it. It removes an active rule.
   * - Miss port
     - In-order channel of packets and markers. The receiver can drop any data
       packet (no free cell or too long) and still looks it up.
   * - Lookup
     - One atomic step per miss, install or close request, following the
       outcome tables of the entry protocol.
   * - Replay list
     - One list. Other keys can take it and free it at any time, which makes
       ``QUEUED`` reachable. The list reads cells into a two-beat output queue,
       waits at its tail, posts a close request, and takes appends and close
       answers from a two-deep channel from the lookup.
   * - Port and drained queue
     - The replay port transfers the output queue at any time. The drained
       queue is two deep.
   * - Aging
     - Frees a ``PARKED`` entry whose upcall the host declined, frees a
       ``DRAINED`` entry, and starts a ``QUEUED`` round when the list is free.
   * - Other keys
     - Two flags, table full and staging full, change while a lookup waits.

Each packet fills one cell, and the cell is named by the packet. The model
checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Order
     - No packet leaves the pipeline while an earlier packet of the key is
       still parked, in flight or queued for replay.
   * - Activation
     - When a drained message activates the rule, every packet sent so far has
       left or was dropped and counted. A drained message never reports a
       number that the pipeline has not sent, and carries count 0 when no rule
       is pending.
   * - Data
     - Every replayed packet carries the action of the rule that it belongs
       to. A flagged packet belongs to the rule that flagged it, and a missed
       packet to the next rule installed.
   * - Loss
     - Every packet in the buffer is on the entry's list, on the replay list or
       on an append in flight. A packet is lost only by a counted drop.
   * - Cells
     - No cell is freed twice, appended to after it is freed, or read while
       free. Every used cell holds a parked packet or the replayed tail.
   * - Messages
     - An append to a list that is not replaying, a close answer that the list
       does not wait for, a refusal without an append, and a drained message
       for an active rule are errors.
   * - Progress
     - From every state the block can settle with no request or message in
       flight and no round open, with no packet parked unless the host
       declined its upcall, and with the rule pending only if its count was
       lost (a flagged packet dropped for a full table, or an entry aged out).

Covers confirm that each case of the entry protocol's review list is reached:
an unflagged packet in flight when the rule becomes pending, an unflagged miss
on ``DRAINED`` after the marker, a lost flagged count, a flagged arrival at
``DRAINED`` with no free list, and a drained message that waits for the last
replayed beat.

The model rests on these assumptions about the host and the timing. You must
keep them when you integrate the block.

- The host removes a rule only after the block has looked up the rule's
  install. Without this, an install that arrives after its rule was removed
  opens a round with the old action.
- The ``DRAINED`` hold-off is longer than the host's answer to an upcall and
  longer than an install's wait in the install queue. Without this, a late
  install finds no entry, opens a new one with the old action, and a packet
  that misses after the rule's removal is replayed with it.
- The host answers every upcall with an install of the key's current rule,
  even when that rule is already pending. A miss from before a new rule can
  reach an entry that the previous rule's marker left ``DRAINED``, and then
  parks with an upcall while the new rule's install has already been taken.
  If the host declines, the parked packets age out.
- The neighbor takes a drained message and lets a replayed packet through at
  one point, in the order in which they reach it.

The model leaves out multi-cell packets, more than one replay list, the count's
wrap at 2048, the age values (aging is an event that may happen at any time
within the assumptions above), removal of a rule that is still pending, upcall
contents, and resets.

Pipeline model
--------------

The model contains two ways of two sets, a one-entry CAM, the key and state
macro of each way, the write buffer, the previous cycle's direct write of each
macro, the write stage's op and read data, the miss request queue (two deep,
at most one new request every other cycle), the install and close request
registers, the free-list register, one replay list and three cells. Key K1
hashes to set 0 of both ways and key K2 to set 1 of way 0 and set 0 of way 1,
so the two keys share set 0 of way 1. Other keys hold set 1 of way 0 and the
CAM at reset, and aging can free them.

Every cycle issues at most one op (miss, then install, then close, then a
scan), unless the buffer has no room for two more words. A key op reads both
key macros and both state macros at its sets, a close or scan reads the key
and state macro of its way, and a CAM location reads no macro. The write stage
is the only writer. Its read data is the buffered word if one matches, else
the previous cycle's direct write if it matches, else the macro output. A
write goes into the buffer when the op in R reads that macro at another
address, updates the buffered word when its address is buffered, and else goes
straight to the macro. Each macro that is neither read nor written in a cycle
drains one buffered word.

The ops follow the entry protocol without flags. A miss links its cell, opens a
``PARKED`` entry for a new key (or drops the cell when the table is full), and
starts a round at ``DRAINED``. An install starts a round at ``PARKED`` or
opens an empty entry. A close turns ``REPLAY`` into ``DRAINED`` when its last
cell is still the tail. A scan frees an expired ``PARKED`` or ``DRAINED``
entry and starts a ``QUEUED`` round when the list is free. Round starts,
appends and close answers reach the list at the end of the cycle, and the
list can read one cell or post its close in every cycle.

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Single writer
     - Every word that the write stage uses equals the committed word (the
       buffered word, else the array), so no update is lost. This covers
       lookups of one key one and two cycles apart.
   * - Ownership
     - No key is held in two locations.
   * - Round close
     - A close is accepted only when the list has taken no append since it
       posted the request, so the entry's tail is the last replayed cell.
   * - Cells
     - A cell is on at most one list, every cell on a list is listed and none
       is free, and no cell is freed twice or linked after it is freed.
   * - Messages
     - A round start on a busy list, an append to a list that is not
       replaying and an unexpected close answer are errors.
   * - Buffer
     - The buffer never overflows and never drains a word in the cycle that
       updates it.
   * - Progress
     - A waiting request never sees more cycles without an issue than the
       buffer has entries.

Covers confirm that writes are buffered, coalesced and taken from the buffer,
that the write stage takes the previous cycle's direct write after a read of
the same address, that misses of one key issue in consecutive cycles, that a
new entry goes to the CAM, that the table fills, that a close is refused, that
an append meets a posted close, that a scan starts a queued round and frees a
parked list, and that requests wait two cycles for the buffer.

The model leaves out flagged packets, the marker, the count and the action, the
replay output queue and the drained path, the ``append_space`` and chain queue
stalls (a dropped packet or an aged list is freed at once), the descriptor
write queue (its read-after-write forwarding makes a descriptor write visible
at once), multi-cell packets, initialization, and the aging scan's order (a
scan may issue for any occupied location in a free slot).

Findings
--------

The models found three counterexamples against the entry protocol as first
written. Each fix below is part of the protocol that the models check.

Stale count after a rule is removed
   Before the fix, the entry's count survived the rule's removal, and an
   install with the same action index kept it. The message model found this
   trace, which ends with a packet about to be overtaken.

   .. list-table::
      :header-rows: 1
      :widths: 8 92

      * - Step
        - Event
      * - 1
        - The host installs rule 1 with action 1. The pipeline sends marker 1.
      * - 2
        - The marker finds no entry and opens one in ``REPLAY`` with count 1.
          The empty round closes, and drained count 1 activates rule 1.
      * - 3
        - The host removes rule 1. Packets P1 and P2 miss unflagged.
      * - 4
        - The host installs rule 2, again with action 1. The pipeline sends
          marker 1 behind P1 and P2.
      * - 5
        - P1 finds the entry ``DRAINED`` with the marker seen, so it parks
          with an upcall. The count stays 1.
      * - 6
        - Install 2 finds the entry ``PARKED`` with the same action and keeps
          count 1. P1 is replayed and the round closes with drained count 1.
      * - 7
        - The pipeline has numbered one packet for rule 2 and activates it,
          while P2 and the marker are still on the miss port.

   Fix: a round close that is accepted also writes count 0 into the entry. The
   close answer and the drained message carry the count read before. Every
   flagged packet still sets the count, so a later round reports its number.

Late install opens a round that outlives its rule
   Before the fix, an install that found its entry ``DRAINED`` started an
   empty round. The message model found this trace.

   .. list-table::
      :header-rows: 1
      :widths: 8 92

      * - Step
        - Event
      * - 1
        - The host installs rule 1, pipeline first. The marker opens an entry
          in ``REPLAY``, and the empty round closes to ``DRAINED``.
      * - 2
        - The install arrives and starts another empty round. The list still
          holds the first round's drained message, so the entry is
          ``QUEUED``.
      * - 3
        - Drained count 1 activates rule 1, and the host removes it.
      * - 4
        - Packet P1 misses unflagged. It belongs to the host, but the lookup
          finds the ``QUEUED`` entry and links it.
      * - 5
        - The aging scan starts the round, and P1 is replayed with the removed
          rule's action.

   Fix: an install that finds its entry ``DRAINED`` is counted as ignored and
   changes nothing. The rule's marker has started, or will start, the round
   that answers it.

Reused cell passes the close check
   Before the fix, a list freed its last replayed cell when an append moved
   its tail, even with its close request still outstanding. The pipeline
   model found this trace (cells A and B).

   .. list-table::
      :header-rows: 1
      :widths: 8 92

      * - Cycle
        - Event
      * - 3
        - An install of K1 in W opens the entry in way 0 set 0 in ``REPLAY``,
          empty, and starts the list.
      * - 4
        - A miss of K1 with cell B appends B.
      * - 5
        - The list reads B, its tail, and keeps it.
      * - 6
        - A miss of K1 with cell A appends A (its entry word goes into the
          buffer beside a scan of way 0 set 1). In the same cycle the list
          posts a close with last cell B, takes the append, and frees B.
      * - 7
        - A new miss of K1 takes the free cell B.
      * - 9
        - That miss links B behind A, so the entry's tail is B again. The
          close issues.
      * - 10
        - The close finds tail B equal to its last cell and is accepted, with
          A and the new B never replayed.

   Fix: while its close request is outstanding, a list keeps its last replayed
   cell even when an append moves its tail. It frees the cell when the refusal
   comes back, or when the round closes.

Decisions
---------

These points are not settled by the entry protocol or the lookup pipeline as
written, and the models take the choice given here.

- A dropped unflagged packet changes no entry and opens none. Only its
  cells go back to the free lists.
- A write-stage write to the address that R reads in the same cycle goes
  straight to the macro, and the read returns the old word. The previous
  cycle's direct write then serves the op. Only a write to another address of
  a macro being read goes into the buffer.
- A macro counts as written in a cycle when the write stage writes it, whether
  into the array or into the buffer, so a buffered word never drains in the
  cycle that updates it.
- Buffered words drain lowest set first. Entries are unique per address, so
  the order changes no value.
- The buffer has three entries. With the stall for room for two more words, a
  two-entry buffer is empty whenever an op issues, so no op could ever read a
  buffered word or update one. Three is the smallest depth at which both
  happen. A single run at four entries, the design's depth, explored 1,440,527
  states in 133 s and found no error.
- The pipeline model checks progress as a bound on stalled cycles instead of a
  liveness property, because the clock rule is always enabled and a liveness
  proof of the model took about three minutes on its own.
- Free cells are alike, so a new miss takes the first free cell, and the
  pipeline model reduces states by the symmetry of cells. A scan of an empty
  location changes nothing and is left out, and a scan finds an entry expired
  only if it was ``PARKED`` or ``DRAINED`` before that cycle.

Results
-------

The checks below ran with ``rumur`` 2025.02.02 on four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Model
     - States
     - Rules fired
     - Time (s)
   * - Message model
     - 1,000,880
     - 4,148,716
     - 10
   * - Pipeline model
     - 985,889
     - 9,594,843
     - 82

Neither model found an error, and every cover was hit. With a fix switched
off, each model stops at its first error within seconds. Because the search
runs on four threads, which error it meets first can vary between runs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fix switched off
     - Errors reported
   * - ``CLEAR_COUNT_ON_CLOSE``
     - drained reports a flagged packet that was never sent, or drained carries
       a count for a rule that is not pending
   * - ``IGNORE_INSTALL_AT_DRAINED``
     - drained for a rule that is already active
   * - ``KEEP_TAIL_WHILE_CLOSING``
     - close accepted with an append on its way

The first two rows are earlier symptoms of the first two findings. The stale
count reaches the neighbor before it can match a later rule's number, and the
late install's empty round answers a rule that is already active. The traces
in the findings come from the same models with those neighbor checks removed.
