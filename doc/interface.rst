Flow-miss parking block interface
=================================

This document specifies what you see at the ports and registers of ``fmp``. A
testbench written from it can check each transfer without knowing the
structure inside. The parameter ``CAM_DEPTH`` (8 to 32, chosen 8 in the
plan's Size section) sets the number of pending keys to 512 + ``CAM_DEPTH`` and
changes nothing else that is visible here.

Ports
-----

Ports are timed on ``clk`` unless the table says otherwise. Bit 0 of a
``tdata`` bus carries bit 0 of byte 0.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``miss_tvalid``
     - in
     - 1
     - ``clk``
     - Miss beat valid
   * - ``miss_tready``
     - out
     - 1
     - ``clk``
     - Miss beat taken when both are high
   * - ``miss_tdata``
     - in
     - 256
     - ``clk``
     - Packet bytes
   * - ``miss_tkeep``
     - in
     - 32
     - ``clk``
     - Byte enables
   * - ``miss_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``miss_tuser``
     - in
     - 149
     - ``clk``
     - Key, action, flag, first beat and flagged count, see Miss packets
   * - ``replay_tvalid``
     - out
     - 1
     - ``clk``
     - Replay beat valid
   * - ``replay_tready``
     - in
     - 1
     - ``clk``
     - Replay beat taken when both are high
   * - ``replay_tdata``
     - out
     - 256
     - ``clk``
     - Packet bytes
   * - ``replay_tkeep``
     - out
     - 32
     - ``clk``
     - Byte enables
   * - ``replay_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``replay_tuser``
     - out
     - 137
     - ``clk``
     - Key, action and first beat, see Replay beats
   * - ``upcall_tvalid``
     - out
     - 1
     - ``clk``
     - Upcall beat valid
   * - ``upcall_tready``
     - in
     - 1
     - ``clk``
     - Upcall beat taken when both are high
   * - ``upcall_tdata``
     - out
     - 256
     - ``clk``
     - Message beat
   * - ``upcall_tkeep``
     - out
     - 32
     - ``clk``
     - Byte enables
   * - ``upcall_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a message
   * - ``upcall_tuser``
     - out
     - 1
     - ``clk``
     - First beat of a message
   * - ``install_valid``
     - in
     - 1
     - ``clk``
     - Install request valid
   * - ``install_ready``
     - out
     - 1
     - ``clk``
     - Install taken when both are high
   * - ``install_key``
     - in
     - 120
     - ``clk``
     - Key of the installed rule
   * - ``install_action``
     - in
     - 16
     - ``clk``
     - Action index of the installed rule
   * - ``drained_valid``
     - out
     - 1
     - ``clk``
     - Drained message valid
   * - ``drained_ready``
     - in
     - 1
     - ``clk``
     - Drained message taken when both are high
   * - ``drained_key``
     - out
     - 120
     - ``clk``
     - Key whose round has ended
   * - ``drained_action``
     - out
     - 16
     - ``clk``
     - Action index of the entry
   * - ``drained_count``
     - out
     - 11
     - ``clk``
     - Last flagged count received for the key
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 5.0 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - Write when high
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Access failed, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - Low in functional operation. High forces clock gates on and makes the
       reset synchronizers transparent
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``, bit 15 ``apb_pclk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, bit 15 ``apb_pclk``
     - Scan chain outputs

The streams follow AXI4-Stream and the install and drained ports follow the same
valid and ready rules. A valid output does not wait for its ready and stays high
until the transfer, except in reset. ``replay_tready`` may depend
combinationally on ``replay_tvalid``.

Miss packets
------------

A packet is sent as beats of 32 bytes, and one of 1 to ``MAX_BYTES`` bytes is
parked. ``miss_tkeep`` must be all ones on every beat but the last, and on the
last beat contiguous from byte 0. The block counts every beat but the last as
32 bytes, whatever its ``miss_tkeep``, and the last beat's bytes up to its
first clear ``miss_tkeep`` bit. ``miss_tready`` is low during reset and
initialization. Otherwise it falls only for a few cycles when lookup requests
back up or a cell start waits for a free cell (see Cells), so the miss port
applies no back-pressure in normal operation.

.. list-table:: ``miss_tuser``
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Meaning
   * - 119:0
     - Flow key
   * - 135:120
     - Action index of the pending rule, meaningful only when flagged
   * - 136
     - Flagged, the packet hit a rule that is still pending
   * - 137
     - First beat of a packet
   * - 148:138
     - Flagged count, meaningful only when flagged

Bit 137 is read on every beat. The other fields are read on a packet's first
beat only.

A marker is a one-beat packet with ``miss_tkeep`` all zero, ``miss_tlast`` high,
and bits 136 and 137 high. It carries no bytes, takes no cell and is not
replayed, but it is looked up like a flagged packet.

The receiver discards beats up to the next beat with bit 137 set after either
side resets. The unusual beats below are handled as the table gives. Each
malformed packet is counted in ``DROP_TOO_LONG``.

.. list-table:: Unusual beats
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - Bit 137 clear while no packet is open
     - Discarded and not counted
   * - Bit 137 set while a packet is open
     - The open packet ends and is dropped as malformed. The beat starts a new
       packet
   * - Unflagged one-beat packet whose ``miss_tkeep`` bit 0 is clear
     - Malformed, dropped and not looked up
   * - Last beat of a longer packet whose ``miss_tkeep`` bit 0 is clear
     - The packet is malformed and dropped, and still looked up
   * - A beat that takes the packet past ``MAX_BYTES``
     - The packet is dropped as too long, the rest of it is discarded, and it
       is still looked up

Cells
-----

The buffer holds 1,024 cells of 64 bytes. A packet of ``n`` bytes takes
``ceil(n / 64)`` cells, and a cell holds bytes of one packet only. A packet's
first cell is taken at its first beat, and each further cell at the last beat
of the cell before it when that beat does not end the packet, because the
finished cell's descriptor is written with its next cell. A packet held open
after exactly 64 x k bytes therefore holds k + 1 cells, and ``FREE_CELLS``
reads one lower meanwhile. When the allocator offers no cell at such a beat
while a cell is free, for example while the free cells are still being fetched
from one descriptor bank or an upcall has still to read them, the beat waits
until one is offered, and ``miss_tready`` falls for those cycles. Cells that
an upcall has still to read count in ``FREE_CELLS``.

A cell is free again when it has been replayed and the replay has moved on to
a later cell, or at the end of the round for the round's last cell, or when its
packet is dropped or freed by aging. ``FREE_CELLS`` reads 1,024 when no packet
is held.

Entry behavior
--------------

Each pending key has one entry, in one of these states.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - ``FREE``
     - No key
   * - ``PARKED``
     - Upcall sent, no install yet
   * - ``QUEUED``
     - A replay round is wanted and no replay list is free
   * - ``REPLAY``
     - A replay list owns the entry's cells
   * - ``DRAINED``
     - The list is empty and the drained message is sent or about to be sent

Besides its list, an entry keeps its action index, the last flagged count
received (``count``), a ``marker`` bit that records a flagged arrival since the
entry last became ``PARKED``, and the age tick of its last arrival. An entry
without the marker always has ``count`` 0.

Miss lookup
~~~~~~~~~~~

A packet P is looked up at its last beat, also when the receiver has dropped
it, so that a flagged count always reaches its entry. Only an unflagged
one-beat packet without bytes is not looked up. P is live when it has cells and
was not dropped. Linking P appends a live P's cells to the end of the entry's
list. A marker or a dropped P links nothing, and a dropped P's cells go back to
the free list. Any arrival for a key with an entry sets the entry's age. A
flagged arrival also sets the entry's ``count`` and ``action`` from P and its
``marker`` to 1. To start a round means to link P and enter ``REPLAY`` if a
replay list is free and ``QUEUED`` otherwise. The round is empty when P links
nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Entry
     - Unflagged P
     - Flagged P, marker or data
   * - None
     - A live P opens a ``PARKED`` entry with P as its list, ``count`` 0,
       ``marker`` 0, and an upcall. With no free way or CAM entry (table full)
       or no staging slot (staging full), P is dropped and counted. A dropped P
       opens no entry.
     - New entry with P's action and count, ``marker`` 1 and no upcall, and a
       round is started. With no free way or CAM entry, P opens no entry and
       is counted as table full, unless the receiver has already dropped it
       (see Drops).
   * - ``PARKED``, ``QUEUED``
     - P is linked
     - P is linked
   * - ``REPLAY``
     - P is linked and replayed in the current round
     - P is linked and replayed in the current round
   * - ``DRAINED``, ``marker`` 0
     - A round is started
     - A round is started
   * - ``DRAINED``, ``marker`` 1
     - The rule was removed. A live P returns the entry to ``PARKED`` with P as
       its list, ``marker`` 0, ``count`` 0, and an upcall. When P was dropped,
       or no staging slot is free (counted as staging full), P is not linked
       and the entry stays ``DRAINED``.
     - A round is started

An unflagged P that finds a ``DRAINED`` entry without the marker was sent
before the marker. If P was dropped, its round is empty, and its drained
message carries ``count`` 0, which the pipeline cannot match before the marker
has arrived.

Install
~~~~~~~

An install carries a key K and an action index A. ``install_ready`` is low
during reset and initialization and while the install queue of four is full.
An install always sets ``count`` to 0, so that a count left by an earlier rule
can never match. The next flagged packet sets it again, which costs at most one
more flagged packet before the rule activates.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry
     - Outcome
   * - None
     - New entry with action A, ``count`` 0, ``marker`` 0 and an empty round,
       so a drained message with count 0 follows as soon as a replay list takes
       the round. With no free way or CAM entry, the install is counted as
       ignored and gets no answer.
   * - ``PARKED``
     - A round is started with the parked list. The entry takes action A and
       ``count`` 0 and keeps its ``marker``.
   * - ``DRAINED``
     - Answered by an empty round, which waits for no packet. The entry takes
       action A and ``count`` 0 and keeps its ``marker``.
   * - ``QUEUED``, ``REPLAY``
     - Counted as ignored, nothing else changes

Round end and aging
~~~~~~~~~~~~~~~~~~~

A round ends when its list has been replayed and no packet was linked to it
meanwhile. The entry then becomes ``DRAINED`` and a drained message carries
its key, action and ``count``. An empty round ends at once. Drained messages
leave in the order in which their rounds ended, and each leaves only after
every beat of its round has transferred on the replay port. A key has at most
one round open, so a drained message also follows every replayed beat of its
key's earlier rounds.

The age tick advances every ``AGE_TICK`` cycles, and an entry's age is the
number of ticks since its creation, its last arrival or its last change to
``DRAINED``, modulo 64. While ``CONTROL`` bit 0 is set, a ``PARKED`` entry
whose age exceeds ``PARKED_LIMIT`` is freed with its cells, and a ``DRAINED``
entry whose age exceeds ``DRAINED_HOLDOFF`` is freed. A ``QUEUED`` entry starts
its round when a list is free, whatever ``CONTROL`` holds. The aging scan
visits every entry once per pass, and an expired entry is freed at the first
visit at which its age is above the limit ``L``. Because the age wraps at 64,
an entry that no scan visits within ``63 - L`` ticks of passing ``L`` looks
young again and is freed 64 ticks later.

A pass takes 2 x (256 + ``CAM_DEPTH``) cycles in an idle block. Under traffic
the scan uses the cycles that lookups, installs and round ends leave free, and
it goes ahead of them when it has waited for 31 cycles, so the scan makes
progress whatever the traffic. An entry whose age passes its limit is
therefore visited, and freed, within 64 x (512 + ``CAM_DEPTH``) cycles (33,280
at ``CAM_DEPTH`` 8), not counting the cycles in which the block is still
returning the cells of earlier frees and drops to the free lists. At the
shortest ``AGE_TICK`` this is shorter than ``63 - L`` ticks for every limit up
to 54.

Replay beats
------------

Replayed packets keep their bytes, length and ``tkeep`` pattern. The beats of a
packet are not interleaved with another packet's, and the packets of one key
leave in the order in which they were linked. Up to four keys are replayed at a
time, taking turns by packet.

.. list-table:: ``replay_tuser``
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Meaning
   * - 119:0
     - Flow key
   * - 135:120
     - Action index of the entry
   * - 136
     - First beat of a packet

Drained messages
----------------

A drained message is one transfer of ``drained_key``, ``drained_action`` and
``drained_count``. ``drained_ready`` and ``install_ready`` never depend on each
other. Drained messages of one key leave in the order of its rounds.

Upcall messages
---------------

Each new ``PARKED`` entry, and each entry that returns to ``PARKED``, sends one
message. It is a descriptor beat followed by 1 to 4 data beats, in the order of
the lookups that caused them.

.. list-table:: Descriptor beat
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ``upcall_tdata[119:0]``
     - Flow key
   * - ``upcall_tdata[133:120]``
     - Packet length in bytes
   * - ``upcall_tdata[141:134]``
     - Data bytes that follow, the smaller of the length and 128
   * - ``upcall_tdata[255:142]``
     - Zero
   * - ``upcall_tkeep``
     - All ones
   * - ``upcall_tuser[0]``
     - 1 (0 on the data beats)

The data beats carry the packet's first bytes, with ``upcall_tkeep``
contiguous from byte 0 and ``upcall_tlast`` on the last data beat.

Flagged count
-------------

The pipeline numbers the packets that it flags for a pending rule 1, 2, 3 and so
on, modulo 2048, starting with the marker as number 1, and sends the number in
``miss_tuser[148:138]``. The entry stores the last number that it receives, and
``drained_count`` returns it. A drained count equal to the number of the
pipeline's last flagged packet therefore means that every flagged packet has
been looked up. Because each flagged packet brings its number, a dropped
packet loses no count.

Drops
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Reason
     - When
     - Counter
   * - No free cell
     - A cell start finds no free cell in the buffer. The rest of the packet is
       discarded.
     - ``DROP_NO_CELL``
   * - Too long
     - The packet passes ``MAX_BYTES``. The rest is discarded.
     - ``DROP_TOO_LONG``
   * - Malformed
     - See Unusual beats
     - ``DROP_TOO_LONG``
   * - Table full
     - A new key, with a marker or a packet that the receiver did not drop,
       finds both ways and the CAM full
     - ``DROP_TABLE_FULL``
   * - Staging full
     - A new ``PARKED`` entry, or an entry returning to ``PARKED``, finds no
       staging slot. Staging holds eight messages, and a message's slot is
       free once its last beat has moved into the port's two output registers
     - ``DROP_STAGING_FULL``

Each dropped packet is counted once, under the first reason that applies. The
receiver's reasons (no free cell, too long and malformed) come first, so a
flagged packet that the receiver dropped and that then finds the table full is
counted in ``DROP_NO_CELL`` or ``DROP_TOO_LONG`` only. It is still counted in
``FLAGGED_ARRIVALS``, and it opens no entry. The cells of a dropped packet
return to the free list.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A miss lookup and a round end on one entry
     - The order is free. If the lookup comes first, the packet is linked and
       replayed in the same round, and the round goes on. If the round end
       comes first, the entry becomes ``DRAINED`` and the packet is handled as
       for ``DRAINED``. In both orders the packet leaves after every earlier
       packet of the key.
   * - An install of a new key and the copy of its upcall message
     - An install taken right after the key's lookup can replay and free the
       packet's cells before the message has copied them. The message still
       carries the packet's own first bytes.
   * - An install and a miss lookup of one key
     - They take effect one after the other, and each sees the other's
       result. A packet is looked up after every install taken before the
       cycle in which its last beat is taken (for a packet ended by a new
       first beat, that beat), so a flagged packet that follows an install on
       the ports is looked up after it. Of the installs taken in that cycle or
       later, at most one is looked up before the packet. A packet linked to a
       ``PARKED`` entry before the install is replayed in the install's round,
       and one looked up after it joins that round.
   * - An aging free and an install of one key
     - The order is free. If the free comes first, the parked packets are
       lost and the install opens a new entry answered at once with count 0.
       If the install comes first, the entry is no longer ``PARKED`` and is not
       freed.
   * - An aging free and the start of a ``QUEUED`` entry in the other way of
       one set
     - The free comes first. The queued round starts at the scan's second
       look at the set, and only if a list is still free then. A round that a
       lookup starts in between, for example that of a new key that takes the
       freed way, takes the list first, and the queued entry waits for a later
       scan.
   * - Two lookups of one key, two cycles apart
     - The second sees the first's update and the packets are linked in
       arrival order.
   * - Two lookups of one key, one cycle apart
     - The same as two cycles apart
   * - Two installs of one key
     - The second is ignored if the entry is ``QUEUED`` or ``REPLAY`` when it
       is looked up, and answered by a second drained message if the first
       round has already ended. The order is free.
   * - An install and a round end on one entry
     - The order is free, with the install first when both are ready in one
       cycle. If the round end comes first, the install starts an empty round
       that sends a second drained message, and otherwise it is ignored.
   * - A park write and a bank read in one cycle
     - A replay read takes the bank, and the write waits in the park writer's
       hold until the bank is free. A read returns the newest data of its row,
       including a write still held, and an upcall read waits while a write of
       its row is held. Only when the hold is full does the write take the
       bank, and the replay read is then retried in a later cycle. The hold
       fills only when the free lists offer no cell outside the banks with
       writes still pending. A held write that has waited eight cycles is
       written in the next cycle in which the park writer does not write its
       bank, even while park writes enter its channel in every cycle, and a
       replay read of its bank in that cycle is retried.
   * - A staging write and read in one cycle
     - The write takes the macro and the read waits. A message is sent only
       after all its rows are written.
   * - A descriptor read and write of one cell
     - A replay read returns the newest word, including a write still queued.
       A list that read the old tail descriptor learns of the appended cells
       from the append itself.
   * - A free and an allocation of one cell
     - A cell is allocated again only after it has been freed. A cell in use
       by a list, a packet or an outstanding round close is not allocated, and
       neither is a freed cell that an upcall message still has to copy.
   * - A counter event and a write that clears the counter
     - The clear takes effect in one core cycle and an event in that cycle is
       counted after it, and no event is lost.
   * - A limit write and the units that use the limit
     - The new value applies from the cycle in which the write reaches the
       core domain. A packet or scan in progress can see either value.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Each reset is
synchronized in its domain. The core reset takes effect at the third rising
edge of ``clk`` that samples ``rst_n`` low and ends at the third edge that
samples it high. The APB reset takes effect and ends at the second such edge of
``apb_pclk``. Hold each reset low for at least four cycles of its clock, with
the clock running.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - ``rst_n``
     - ``miss_tready``, ``install_ready``, ``replay_tvalid``,
       ``upcall_tvalid`` and ``drained_valid`` are low from the cycle in which
       the reset takes effect. A replay or upcall packet in progress ends
       without ``tlast``. All entries, parked packets, staged upcalls, queued
       installs and waiting drained messages are lost. Registers and counters
       return to their reset values and ``STATUS.core_reset`` is set. APB
       accesses during the reset complete with ``apb_pslverr`` high,
       ``apb_prdata`` zero and no effect. After the reset ends, the block
       clears its tables in 256 cycles and fills its prefetch of free cells.
       ``install_ready``, ``miss_tready`` and ``STATUS.init_done`` then rise
       together, about 260 cycles after the reset ends. A beat or
       install is taken in the first cycle in which its ready is high. The
       miss port discards beats up to the next first beat.
   * - ``apb_presetn``
     - The core keeps running, and its registers and counters keep their
       values. ``apb_pready`` and ``apb_pslverr`` are low while the APB side is
       in reset. An access in progress when the reset takes effect is
       abandoned, and a write of it may or may not take effect. An access that
       starts in the first cycle after the reset ends completes normally,
       because the slave takes an access in its access phase.

Registers
---------

Registers are 32 bits wide at byte addresses. Unused bits read 0 and writes to
them are ignored. An access to an unmapped address completes with
``apb_pslverr`` high, reads zero and has no effect. Writes to read-only
registers are ignored without an error. An access completes after a few wait
states while it crosses into the core domain.

.. list-table::
   :header-rows: 1
   :widths: 9 20 12 13 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x464D5001
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x00000001
     - [0] ``core_reset``, set by a core reset (power-up included), cleared by
       writing 1. [1] ``init_done``, read-only, set when initialization after
       a core reset ends, so the register reads 0x00000003 after power-up
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] aging enable
   * - 0x00C
     - ``MAX_BYTES``
     - RW
     - 2048
     - [13:0] longest packet parked, 64 to 16,383. A write below 64 stores 64
   * - 0x010
     - ``AGE_TICK``
     - RW
     - 4096
     - [23:0] cycles per age tick. A write below 4,096 stores 4,096
   * - 0x014
     - ``PARKED_LIMIT``
     - RW
     - 40
     - [5:0] ticks. A write of 63 stores 62
   * - 0x018
     - ``DRAINED_HOLDOFF``
     - RW
     - 8
     - [5:0] ticks. A write of 63 stores 62
   * - 0x01C
     - ``FREE_CELLS``
     - RO
     - 1024 after initialization
     - [10:0] free cells
   * - 0x040
     - ``PARKED_PACKETS``
     - RO, write clears
     - 0
     - Packets linked to a list
   * - 0x044
     - ``DROP_NO_CELL``
     - RO, write clears
     - 0
     - Packets dropped for lack of a free cell
   * - 0x048
     - ``DROP_TOO_LONG``
     - RO, write clears
     - 0
     - Packets dropped as too long or malformed
   * - 0x04C
     - ``DROP_TABLE_FULL``
     - RO, write clears
     - 0
     - Markers and packets of new keys dropped with both ways and the CAM
       full, except packets that the receiver had already dropped
   * - 0x050
     - ``DROP_STAGING_FULL``
     - RO, write clears
     - 0
     - Packets dropped for want of a staging slot
   * - 0x054
     - ``UPCALLS``
     - RO, write clears
     - 0
     - Upcall messages whose last beat has transferred
   * - 0x058
     - ``INSTALLS``
     - RO, write clears
     - 0
     - Installs taken on the port
   * - 0x05C
     - ``INSTALLS_IGNORED``
     - RO, write clears
     - 0
     - Installs for a ``QUEUED`` or ``REPLAY`` entry, or with no free way or
       CAM entry
   * - 0x060
     - ``DRAINED_SENT``
     - RO, write clears
     - 0
     - Drained messages taken on the port
   * - 0x064
     - ``REPLAYED_PACKETS``
     - RO, write clears
     - 0
     - Packets whose last beat has transferred on the replay port
   * - 0x068
     - ``AGED_PARKED``
     - RO, write clears
     - 0
     - ``PARKED`` entries freed by aging
   * - 0x06C
     - ``AGED_DRAINED``
     - RO, write clears
     - 0
     - ``DRAINED`` entries freed by aging
   * - 0x070
     - ``FLAGGED_ARRIVALS``
     - RO, write clears
     - 0
     - Flagged packets looked up, markers and dropped packets included

Counters are 32 bits and wrap. A write of any value clears a counter.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Target
     - Measured over
   * - Parked beats per cycle
     - 1.0
     - A window in which a beat is offered every cycle, as 64-byte packets
       back to back, while replay runs
   * - Replayed beats per cycle
     - 1.0
     - A window in which ``replay_tready`` is high and a list has cells,
       concurrent with parking
   * - Install to first replay beat
     - at most 9 cycles
     - From the install transfer to the cycle in which the key's first replay
       beat is valid, with no other replay traffic
