Integrating the flow-miss parking block
=======================================

``fmp`` sits beside a 200G match-action pipeline. The pipeline sends it flow
misses and packets that hit a pending rule on the west miss port, and takes
replayed packets on the west replay port into its head arbiter. The host DMA
queue takes upcall messages on the north edge, the rule controller sends
installs and takes drained messages on the east edge, and the APB bus reaches
the registers on the south edge. The ports, formats and registers are specified
in :doc:`interface`. This page lists what the neighbors must do to keep
the packets of one flow in order across an install.

Rule activation
---------------

A rule that the host installs passes through a pending phase in the pipeline.
While it is pending, packets that hit it are flagged and sent to the block,
which appends them behind the packets parked for the key. The pipeline
activates the rule only when the block reports that all its flagged packets have
arrived.

#. When a rule for key K becomes pending, the pipeline sends a marker for K on
   the miss path, behind every unflagged miss of K that it has already sent.
   The marker has flagged count 1.
#. Each later packet that hits the pending rule is sent flagged, with the
   rule's action index and the next count (2, 3 and so on, modulo 2048) in
   ``miss_tuser[148:138]``.
#. The rule controller sends the install for K and the action index.
#. The pipeline activates the rule when a drained message for K and that
   action index carries the count of its last flagged packet. A drained
   message with any other count is ignored, and a later one follows.

Keep fewer than 2048 flagged packets of one rule between the flagging point and
the block, so that the modulo count cannot alias. The marker is required. It
keeps a rule from activating while an unflagged miss of its key is still on its
way, and it tells the block that a later unflagged miss of the key means that
the rule was removed. The block then parks that miss again and sends an upcall.

The controller may send installs and take drained messages in any order.
``drained_ready`` must not wait for ``install_ready``, and the block does not make
``install_ready`` wait for ``drained_ready``.

The order of a flow's packets also rests on the rules below, which the
neighbors must keep.

- The controller answers every upcall with an install of the key's current
  rule, even when that rule is already pending. A miss sent before a new rule
  became pending can reach an entry that the previous rule's marker left
  ``DRAINED``. It then parks with an upcall, and only another install replays
  it.
- The controller removes a rule only after the block has answered the rule's
  install with a drained message. An install that finds its entry ``DRAINED``
  starts an empty round, which waits in ``QUEUED`` while every replay list is
  busy. If the rule is removed before that round ends, an unflagged miss that
  follows the removal joins the round and is replayed with the removed rule's
  action.
- ``DRAINED_HOLDOFF`` is longer than the controller takes to answer an upcall
  and than an install waits in the block's install queue. Otherwise a late
  install finds no entry and opens one without the marker, and a miss that
  follows the rule's removal is replayed with the old action instead of
  parking.
- The pipeline activates a rule only after every replayed packet that reached
  it before the drained message has passed the point at which the rule is
  applied.

Reset and framing
-----------------

The two sides of each stream can be reset separately. After either side resets,
a receiver discards beats up to the next beat whose first-beat bit is set. The
block does this on the miss port. The pipeline head must do it on the replay
port (``replay_tuser[136]``), and the DMA queue on the upcall port
(``upcall_tuser[0]``), because a core reset of the block ends a packet or
message in progress without ``tlast``. The pipeline must set
``miss_tuser[137]`` on the first beat of each packet and marker.

A core reset loses all parked packets and pending entries, and sets
``STATUS.core_reset``. A pending rule recovers by itself with its next flagged
packet, which opens a new entry and ends a round with its count. The
controller need not send installs again. Keys that were parked get a new upcall
with their next miss.

Replay port timing
------------------

The head arbiter merges replay, wire ingress and recirculation in one cycle and
returns ``replay_tready`` combinationally. The block drives each replay output
from a 2:1 multiplexer between two registers, selected by a register, and the
outputs are valid at its pins within 292 ps of the clock (909 ps less the
590 ps output budget and 27 ps uncertainty). It takes ``replay_tready`` as late
as 590 ps after the clock, because inside the block the ready only moves the
output stage's read pointer and valid bits and never gates a macro. This leaves
the arbiter about 300 ps from ``replay_tvalid`` to ``replay_tready``, wires
included. ``replay_tvalid`` does not depend on ``replay_tready``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Port
     - Clock
     - Notes
   * - ``clk``
     - 1.1 GHz (909 ps)
     - All ports except APB. 100 MHz in scan shift
   * - ``apb_pclk``
     - 200 MHz (5.0 ns)
     - APB ports only, asynchronous to ``clk``. 100 MHz in scan shift

Port budgets count from the mean clock arrival at the block's port registers.
The clock latency of each clock is in the block's timing model, and the chip's
tree must be balanced to it. The block has no generated clock.

APB
---

The slave is APB3 without ``PPROT`` or ``PSTRB``. Each access has wait states
while it crosses into the core domain, and the master must honor
``apb_pready``. An access completes with ``apb_pslverr`` high when its address
is unmapped or when the core is in reset. The registers live in the core domain,
so a core reset returns the limits to their reset values. Poll
``STATUS.core_reset``, write the limits again after it is set, and then clear it.
An APB reset alone leaves the core and its registers running.

Power and IR drop
-----------------

The block's supply pins are bands of M9 straps, as wide as the 16 um bump pad.
VDD and VSS bands alternate every 25 um, so each rail's bumps sit on a 50 um
pitch over its bands. Place the chip's bumps on these bands. The bands are
aligned to the chip's bump map once it is known, and the same bumps then serve
as the feed points in sign-off.

The drop inside the block is judged with the bumps as feed points. Each bump is
modelled as feed points on each M9 strap under its pad, spaced 4 um along the
strap across the pad. The block's budget is 3% of the supply on each rail,
from the pads to the cells. Drops add across the levels of the hierarchy, so the
package, the bumps and any chip-level redistribution must fit in the chip's
budget beside these 3%.

Test
----

Tie ``test_mode`` and ``scan_en`` low in functional operation. For scan,
``test_mode`` is high, both clocks run at 100 MHz, and the resets are controlled
from their pins. There are 16 chains. Chains 0 to 14 are in the core domain and
chain 15 in the APB domain, and each port budget in the shift mode is half the
period.

Hand-off
--------

``make handoff`` writes the views of the base outline into
``build/flow/base/views``, and ``make handoff-reduced`` those of the reduced
outline into ``build/flow/reduced/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``fmp.gds``
     - Layout, with the macros' and cells' layouts merged
   * - ``fmp.lef``
     - Abstract, with every used layer blocked over the block
   * - ``fmp.v``
     - Netlist of the final database
   * - ``fmp_slow.lib``, ``fmp_typical.lib``, ``fmp_fast.lib``
     - Timing model of each corner (SS at 0.63 V and 100 C, TT at 0.70 V and
       25 C, FF at 0.77 V and 0 C), each written in a session with that corner
       alone, from constraints without the input driving cells. Every model
       times the SRAM macros by their typical views, the only ones in the kit
   * - ``fmp_slow.spef``, ``fmp_typical.spef``, ``fmp_fast.spef``
     - Extracted wires. The kit has one set of extraction rules, so the three
       files hold the same values
   * - ``fmp_func.sdc``, ``fmp_shift.sdc``
     - Constraints of each mode, written resolved from the final database.
       Every port budget names the register whose clock arrival is nearest the
       mean at both corners as its reference pin, so the files source nothing
   * - ``fmp_pins.csv``
     - Pin plan: name, direction, edge, layer and centre of every pin

The chip's tree drives ``clk`` and ``apb_pclk`` at the block's pins. It must
arrive so early that the block's mean register arrival meets the chip's
registers. On the base outline of run 29 (routed and extracted, fakeram views
typical only, so estimates), the mean register arrival of ``clk`` is 425.1 ps at
SS, 322.1 ps at TT and 263.5 ps at FF, and that of ``apb_pclk`` 103.3, 74.0 and
57.9 ps (sign-off's ``clocks``). Take the
figures of the final database from its timing models, which carry the
latencies.

In the reduced outline, the south edge moves north by 41.04 um. West, north and
east pins keep their position and layer relative to the north-west corner, and
south pins move with the edge in the same order and spacing. Each pin plan gives
pin centres from its own outline's south-west corner, so the reduced outline's
west, north and east pins read 41.04 um lower than the base's.
