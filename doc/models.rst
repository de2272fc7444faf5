Protocol models
===============

Two Murphi models check the block's protocol at the smallest size at which
requests collide. The message model covers the link and the directory: every
flit and command is a message, and a message that its receiver's state does
not expect is an error. The pipeline model covers one merge bank cycle by
cycle, with its queue, parked-read table, fill buffer, masks and drain. Both
are checked with rumur, outside CI, and each counterexample they found is a
test scenario in ``tests/cases/model_*.txt``.

Message model
-------------

``model/fwc_messages.m`` holds a host and the block's two link ends, joined
by two wires that deliver flits in order and may lose one. The host issues
stores and reads, one to a DATA flit, within the limit, keeps its
unacknowledged flits and sends them again from the oldest after a timeout.
The block accepts DATA flits in sequence into its flit buffers, answers
with DATA flits of its own (one response each), replays them after a
timeout, and sends CONTROL flits when its acknowledge or limit is out of date
or the link has been quiet. A core reset clears the block and the back end
and starts the RESTART and RESTART_ACK handshake.

Behind the link sit the directory (page lookup at dispatch, slot allocation,
fetch start on a parked read, victim choice and drain start), the bank at the
level of whole operations (queue, store check against parked reads, full
parked-read table, fill line overlay), and a flash back end that executes its
commands in order and returns fetched lines of different slots interleaved.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Pages, slots (one bank), lines a page, bytes a line, bits a byte
     - 2, 2, 2, 1, 1
   * - Read IDs
     - 2
   * - Flit buffers, DATA flits kept by the block, flits on each wire
     - 2, 2, 2
   * - Sequence numbers, restart numbers
     - modulo 6 (a number lies before another at distance 1 or 2), modulo 3
   * - Bank queue, parked-read table, flash commands
     - 2, 1, 2
   * - FREE_TARGET
     - 1

The model is run twice. The link run keeps lost flits (one a run), timeouts
and one core reset, with two requests. The directory run has a lossless link
without timeouts or resets and three requests, which is enough for a store,
a read and a page turnover to meet in one bank.

It checks that:

- every request crosses the link exactly once and in order,
- every read returns exactly the bytes of the stores accepted before it,
  overlaid on flash data, and never a byte that was neither stored nor
  fetched,
- a page has at most one open slot, and the lookup names it,
- an expected DATA flit always finds a free flit buffer, and a limit never
  moves back,
- from every state the host can reach a state with no request outstanding,
  so there is no deadlock or livelock.

Pipeline model
--------------

``model/fwc_bank_pipeline.m`` is one bank. Each rule is one core cycle. An
operation reads at an even cycle t, its line and mask are registered at t+1,
merged at t+2 (when the next operation reads) and written at t+3. The next
operation takes the line from the merge register when it reads the same
line. A read that hits is answered at t+2, and a read that misses enters the
parked-read table at the end of t+2. Fill operations issue ahead of the
queue: a whole line when both of its beats are in the fill buffer, or else
the oldest beat alone. A fill that leaves its line fully valid answers the
reads parked on that line from its merged line.

Only the stalls of the plan are modelled. A store at the queue head waits
while a read of its line is parked, or is in the register stage with a miss.
A read at the queue head waits while the parked-read table is full and the
read would miss. A drain reads the victim's page macros on its own path,
reads its mask words in odd cycles, clears each in the following even
cycle, and offers the mask beat after the page beats. It starts only when no
fill of its slot is left in the fill buffer or the pipeline. The directory
and the back end are the environment: the directory sends one request a cycle,
starts the fetch when a read parks, and drains a slot with nothing queued,
in flight, parked or fetching. The back end delivers fetched beats and takes
drain beats in any cycle.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Slots, lines a page, halves a line, bits a half
     - 2, 2, 2 (one byte each), 1
   * - Read IDs, requests a run
     - 2, 3
   * - Queue, parked-read table, fill buffer
     - 2, 1, 2 beats

It checks that:

- every read returns exactly the stores sent before it overlaid on flash
  data, and every drain sends each stored byte with its mask bit set and
  clears every mask word before the slot is freed,
- no single-port page macro is read and written, or used twice, in one
  cycle, and each mask macro port is used at most once a cycle,
- nothing but the drain touches a page while it is drained,
- from every state the bank can reach a state in which every request has
  completed, every read has been answered and no drain is running.

Fixes the models assume
-----------------------

Each model holds its fixes as constants. ``make -C model as-written`` turns
each one off in turn and expects its counterexample.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule that it adds
     - Counterexample without it
   * - RESET_CLEARS_WIRE
     - After a core reset the block drops every flit, RESTART_ACK included,
       until it sends its first RESTART, and that RESTART leaves late enough
       that every flit sent before the reset has arrived
     - ``model_restart_stale_ack.txt``
   * - DRAIN_STARTS_AT_ONCE
     - A bank starts a drain when the directory sends it, not from its
       request queue
     - ``model_drain_behind_held_store.txt``
   * - DRAIN_WAITS_FOR_FILL
     - A bank starts a drain only when no fill of its slot is left in its
       fill buffer or pipeline
     - ``model_fetch_done_before_last_fill.txt``
   * - FILL_BY_HALF
     - A bank fills a beat alone when the other half of its line is not in
       the fill buffer
     - ``model_fill_halves_interleaved.txt``

Each bank counterexample can also be closed by another rule, which is off by
default and checked by ``make -C model alternatives``. FETCH_ENDS_AT_LAST_WRITE
keeps a fetch running until the bank has written its last fill line, so the
directory cannot pick the page before then. LINE_BEATS_TOGETHER has the back
end send the two beats of a line back to back on fb_rd.

What the models decide
----------------------

Where the specification leaves a choice, the models take the following,
and the RTL and testbench must agree with them or cover more:

- The host answers a RESTART with RESTART_ACK before it sends any DATA flit,
  sends a CONTROL flit after each DATA flit it receives (new or repeated)
  while its limit leaves a buffer free, and takes the acknowledge and limit
  of every flit, even one it discards.
- A timeout fires only after the sender's own flits have left the wire, and
  a repeated RESTART never takes the number of a RESTART_ACK still on its
  way, as 8-bit numbers and 2,048-cycle repeats ensure.
- A corrupted flit is a lost flit, since its CRC fails.
- Any free slot can take a new page, and any page that may be drained can be
  the victim. The least recently used page is one of these.
- In the pipeline model the directory learns of a parked read, a finished
  fetch or drain and a retired operation in the same cycle, which is the
  earliest it could act. In the message model it reacts after any delay.
- The bank's queue head knows whether a read will miss, from the mask as
  that read will see it.
- With no whole line in the fill buffer, the oldest beat is filled alone,
  and it takes priority over the queue as a whole line does.
- A drain request from the queue takes the head in an even cycle without
  an issue slot. A bank runs one drain at a time.

What they leave out
-------------------

The message model has no configuration accesses or FLUSH, one request to a
flit and one response to a flit, no lane alignment or CRC, no credits
inside the block, and no timing (the 16-cycle CONTROL rule and the read-hit
latency). Its runs never wrap the sequence numbers, lose at most one flit
and reset at most once. Its bank works on whole operations, and the cycle
detail is in the pipeline model.

The pipeline model has one bank of two slots, a page of one group of lines
(so a drain is four page beats and one mask beat), fetched data that is all
zeros, a slot that opens as a new page after its drain, and no response or
request credits. The directory's latencies are taken as zero.

Running them
------------

You need rumur (Debian package ``rumur``) and gcc. Run::

  make -C model
  make -C model as-written
  make -C model alternatives

Each run writes the model with its constants, the verifier and its log to
``build/model/``, compiles with ``-O2 -mcx16`` and runs on 4 threads
(``THREADS``) for at most 300 s (``LIMIT``). A run fails when the model
finds an error, when it cannot be built, and when it runs past the limit.
The log holds the counterexample's trace.

Last results
------------

From ``make -C model`` on 4 threads, which took 299 s in all:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages_link
     - 2,703,870
     - 13,908,531
     - 49 s
     - pass
   * - messages_directory
     - 2,060,825
     - 6,888,358
     - 32 s
     - pass
   * - bank_pipeline
     - 4,933,727
     - 11,564,031
     - 175 s
     - pass

Most of the pipeline run's time goes to the liveness check, which follows
the search. Times vary with the machine's load.

From ``make -C model as-written`` (the pipeline run under its present name
was repeated alone with the same settings), where every run must fail with its
counterexample (the states are those explored up to the error, and vary from
run to run):

.. list-table::
   :header-rows: 1

   * - Run
     - Error found
     - States
     - Time
   * - restart_stale_ack
     - block received a flit type it does not expect while running
     - 29,891
     - 0 s
   * - drain_behind_held_store
     - liveness "every request completes" violated
     - 2,535,303
     - 54 s
   * - drain_behind_held_read_in_bank
     - liveness "every request completes and every drain finishes" violated
     - 4,573,497
     - 204 s
   * - fetch_done_before_last_fill
     - invariant "only the drain touches a draining page" failed
     - 588,954
     - 2 s
   * - fill_halves_interleaved
     - liveness "every request completes and every drain finishes" violated
     - 3,213,687
     - 124 s

From ``make -C model alternatives``:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - bank_fetch_ends_at_last_write
     - 4,855,304
     - 187 s
     - pass
   * - bank_line_beats_together
     - 3,211,119
     - 139 s
     - pass
