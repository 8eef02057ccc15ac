Crossbar model check
====================

The crossbar's conflict, stall and replay rules are checked with two Murphi models before the
crossbar RTL is written. Both cut a group down to the smallest size at which requests collide: tile
slots 0 and 1, one bank and the output port as the lowest-priority reader. The message model follows
requests, read data, commands and ``done`` through the passes, one message step at a time, and treats
any message that its receiver does not expect as an error. The cycle model follows the stall
mechanism of the design specification (section Stall) edge by edge. The models are in
``model/murphi`` and run outside CI with ``make -f model/murphi/model.mk model``, which needs the
Debian package ``rumur``. Each run is cut at five minutes. A run that must pass uses four threads.
A run that must fail searches on one thread, because with several the first violation found depends
on their timing, and where two faults are reachable the run could report the other one.

Message model
-------------

The model holds the sequencer and its command broadcast, two tiles, each with its output register O,
the tile-side register T, the bank-side queue, one bank of two words per tile, the return register,
a return queue for each tile port and the output unit. A tile pass lets each tile issue two requests
(read or write, either word, data 0 or 1) and raise ``done``. The halo pass then has the output unit
read word 0 of each tile. The sequencer may send ``ABORT`` at most once in each tile pass.

.. list-table::
   :header-rows: 1

   * - check
     - failure message
   * - a read returns the tile's last write to that word
     - read returned a stale value
   * - a halo read returns the tiles' last write
     - halo read a stale value
   * - read data reaches a tile only while it has a read outstanding
     - read data with no read outstanding
   * - read data reaches the output unit only while it waits for it
     - read data for an output port that has none outstanding
   * - a return queue never overflows
     - return queue overflow
   * - a command reaches a tile only when it is idle with no read outstanding
     - work command while busy, work command with reads outstanding
   * - no state is left without a move
     - deadlock (the checker's own test)

The stall is not modelled here. The queue has two entries and T waits while it is full, because
an unclocked model lets a tile run ahead of the bank without limit. The cycle model checks that
the stall keeps the real queue within its four entries.

Cycle model
-----------

One rule is one clock edge. Each enabled cycle, each tile issues nothing, a read or a write, and the
output unit may post a read. The model holds:

.. list-table::
   :header-rows: 1

   * - state
     - domain
     - behaviour
   * - O, T
     - frozen
     - loaded only at enabled edges, T from O
   * - T pushed flag
     - free-running
     - set at an enabled edge, so T is pushed once, at the next edge
   * - queue, four entries
     - free-running
     - head served by the arbiter, lowest slot first, output port only if no tile asks
   * - conflict, backlog
     - free-running
     - both heads valid, any queue with two or more entries
   * - D, S
     - free-running
     - D takes conflict, backlog and the other banks' flag, S takes D, S blocks the next edge
   * - bank
     - free-running
     - writes at the grant edge, read data one cycle later, then the return register
   * - return queue, four entries
     - free-running
     - pushed from the return register, popped only at enabled edges
   * - read counter
     - frozen
     - at most four reads between issue and the tile taking the data

The other 15 banks are represented by one flag into D that may be high for up to three cycles in a
row. Ghost fields carry each request's place in its port's order at the bank and each read's place
among the port's outstanding reads, and a read carries the value it must return. The checks are:

.. list-table::
   :header-rows: 1

   * - check
     - failure message
   * - the bank serves each port's requests once each, in issue order
     - request served out of order, queue out of order, tile-side register out of order
   * - read data reaches the tile once each, in issue order
     - read data out of order, read overtaken in the request path, read overtaken in the return path
   * - every read returns the last write to its word
     - read returned a stale value
   * - no queue or return queue overflows
     - queue overflow, return queue overflow
   * - S is high for at most ``STALL_LIMIT`` cycles in a row
     - stall held too long
   * - from every state the crossbar can drain to idle
     - liveness failure (run ``pipe`` only)

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - expected
     - states
     - time (s)
   * - ``msg``
     - as described
     - pass
     - 23,293,373
     - 58
   * - ``msg_done_early``
     - ``done`` while O holds the last request, no ``ABORT``
     - halo read a stale value
     - 226,292
     - 1
   * - ``msg_abort_early``
     - ``done`` while O holds the last request
     - work command with reads outstanding
     - 85,411
     - 0
   * - ``pipe``
     - one word, one data value, other banks and output port, drain check
     - pass
     - 1,577,447
     - 184
   * - ``pipe_data``
     - one word, data 0 or 1, output port, no other banks
     - pass
     - 2,758,102
     - 78
   * - ``pipe_local``
     - as ``pipe``, no other banks, stall limit 7
     - pass
     - 414,605
     - 5
   * - ``pipe_queue3``
     - queue of three entries
     - queue overflow
     - 351,832
     - 2
   * - ``pipe_return3``
     - return queue of three entries
     - return queue overflow
     - 558,581
     - 4
   * - ``pipe_reads5``
     - five reads outstanding
     - return queue overflow
     - 1,195,480
     - 16
   * - ``pipe_stall9``
     - stall limit 9
     - stall held too long
     - 852,880
     - 9
   * - ``pipe_local6``
     - as ``pipe_local``, stall limit 6
     - stall held too long
     - 222,300
     - 2
   * - ``pipe_push_every``
     - T pushed at every edge while valid
     - tile-side register out of order
     - 847
     - 0
   * - ``pipe_held_writes``
     - queued writes not served while S is high
     - stall held too long
     - 1,267,638
     - 10

A run whose result differs from the expected one fails ``make model``. The whole target takes about
eight minutes.

Results
-------

Four queue entries are enough and three are not. The depth-3 trace is the one the design
specification describes. Both heads meet in cycle 3, and slot 1 then receives three more requests,
those in its T and O and the one its tile issued in cycle 3.

.. list-table::
   :header-rows: 1

   * - cycle
     - tile 0
     - tile 1
     - queue 0
     - queue 1
     - D
     - S
   * - 0
     - read
     - read
     - 0
     - 0
     - 0
     - 0
   * - 3
     -
     - read
     - 1
     - 1
     - 0
     - 0
   * - 4
     -
     -
     - 1
     - 2
     - 1
     - 0
   * - 5
     -
     -
     - 1
     - 3
     - 1
     - 1

Both tiles issue reads in cycles 0 to 2 and tile 1 again in cycle 3. At the edge after cycle 5, T of
slot 1 is pushed into a full queue.

Four return-queue entries are enough and three are not. Tile 0 issues four reads in cycles 0 to 3
and tile 1 one read in cycle 1. The heads meet in cycle 4, S is high from cycle 6, and the four reads
of tile 0 reach its return queue during the stall, when nothing is popped. The limit of four
outstanding reads is what bounds the return queue, since five reads overflow four entries.

With no other bank flagging, S stays high for at most 7 cycles in a row. With the other banks'
flag held up to three cycles, the figure is 10. Both figures are for two slots, and a third slot
waits behind two queues.

Holding queued writes during a stall keeps the backlog and the stall forever, which confirms that
the stall must stop new requests only. Pushing T at every edge while it is valid sends a request
twice as soon as a stall holds T.

Decisions
---------

The models take the rules below. The rules for ``done`` and for read data after ``ABORT`` agree with
the design specification (section Tile ports). The others are not stated there, and the crossbar RTL
must follow them.

.. list-table::
   :header-rows: 1

   * - point
     - rule
   * - when ``done`` may rise
     - only after the pass's last request has left O, also after ``ABORT``
   * - when the sequencer reads ``done``
     - only after its command has reached every tile, so a ``done`` left from the last pass is not
       taken
   * - which T counts for the idle crossbar
     - T with a request not yet pushed, since T keeps a pushed request through a stall
   * - read data after ``done``
     - still taken and checked; only a tile that received ``ABORT`` drops read data, and every dropped
       word counts down its read counter
   * - read limit
     - a tile with four reads outstanding may issue a read at the enabled edge where it takes read
       data
   * - full queue with a pop and a push at one edge
     - allowed, the count after the pop decides
   * - read timing
     - grant in cycle n, data from the bank in n + 1, return register in n + 2, return queue head
       in n + 3

The first rule comes from a counterexample. In ``msg_done_early``, tile 1 writes word 0 twice and
raises ``done`` while the second write is still in O. T and the queue are empty, so the sequencer
sees every ``done`` and an idle crossbar, starts the halo pass, and the output unit reads the first
value. In ``msg_abort_early``, a tile takes ``ABORT`` with a read in O, and the next command finds the
read still outstanding. The sequencer cannot see O, so the fix belongs in the tile. Both runs pass
with it (``msg``), and a ``done`` that rises one edge after the last request has left O, as the tile's
rules state, meets it.

Not modelled
------------

Words and data were cut to keep runs under five minutes. The cycle model with two words per tile
and data 0 or 1 had not finished after 280 s and 27 million states. The data check therefore runs
with one word per tile, and only one written value may be nonzero at a time, which still tells a
stale read from the right one. The two-word case runs in the message model. The other banks' flag is
left out of ``pipe_data``, and ``pipe`` checks order and overflow with it.

Neither model holds a third slot, more than one bank, the address map, reset or the output unit's
result stream. The output port's data is not checked in the cycle model, and its starvation while
tiles keep the bank busy is allowed. The drain check proves only that some path reaches an idle
crossbar, while the stall limit bounds every path.

Tests asked for
---------------

.. list-table::
   :header-rows: 1

   * - source
     - test
   * - ``pipe_queue3``
     - two tiles start back-to-back reads into one bank in the same cycle; queue 1 reaches four
       entries and every request is served once, in order
   * - ``pipe_return3``
     - a tile with four reads outstanding meets a conflict; its return queue reaches four entries
       while S is high
   * - ``pipe_held_writes``
     - a losing write, queued during a stall, lands before the stall ends
   * - ``pipe_push_every``
     - a request loaded into T at the last enabled edge before a stall reaches the bank once
   * - ``pipe_local``
     - S is never high for more than 7 cycles in a row with two slots in conflict and no other
       group flagging
   * - ``msg_done_early``
     - a pass whose last write follows an idle cycle, followed at once by the halo reads of that word
   * - ``msg_abort_early``
     - ``ABORT`` while a read is in O, then the next command
