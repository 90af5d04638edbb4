Snoop alignment models
======================

The snoop alignment table pairs the two copies' snoop responses by TxnID, and
its credit rules decide whether either copy can stall the other. Two Murphi
models check these rules at the smallest size at which requests collide, so
that the table's RTL is written against checked rules. They follow the
specification's Credits, Timers, Outbound port and Snoop path sections.

The models check the forwarding rule in which a receiver that grants a single
credit on RSP or DAT still carries traffic. On RSP and DAT, ``reserve[c]`` is
1 while the trailing copy holds a credit on channel c, while a trailing snoop
response of channel c is on its way from its port register to its entry, or
while an entry of channel c holds a trailing first arrival or is ready, and 0
otherwise. On DAT the second and third cases do not count while the skew FIFO
holds leading write data. The other conditions are those of the
specification's Trailing copy and the outbound pool section.

You run them with ``make model`` from the top of the checkout (or ``make -C
model model``). It needs ``rumur`` (the Debian package) and a C compiler.
Each model is translated by rumur, compiled with ``cc -O2 -mcx16`` and run
with four threads. A run fails on any error, on a missed drain, and on a run
longer than five minutes. Outputs and logs go to ``build/model/``, or to the
directory that you give as ``MODEL_BUILD``. ``make model-seeded`` runs each
model with a known bug and fails unless the bug is caught. Each run in
``model/model.mk`` names the constants that it sets, several of them
separated by commas, and a constant that is not in the model fails the run.

Message model
-------------

``model/snoop_messages.m`` treats every flit as one atomic message. It
contains the following:

- Both copies' snoop responses (SnpResp or SnpRespData) for every TxnID, in
  either order, and the leading copy's write data through the DAT skew FIFO.
- The leading credits (FIFO occupancy plus outstanding within the depth),
  the outbound pool, the forwarding of trailing credits with the reserve
  taken from the table and the skew FIFO, and the return of trailing credits
  by credit return flits, trailing-first arrivals, delayed later arrivals and
  flits dropped after a fault.
- The copy links (stop, activate, run, deactivate) with credit return flits.
- The progress ticks of the Timers section and the snoop timeout.
- Collision faults, the outbound quiet state after a fault, and an outbound
  receiver that returns its credits at any time.

A message that a state does not expect (a flit without a credit, a flit on a
link that is not acknowledged, a collision on legal traffic, a skew FIFO
overflow) is an error. A trailing later arrival either keeps its own slot or
is taken to have waited, in which case it gives up its slot and its entry
becomes ready.

A snoop response spends its copy credit and reaches its entry in one rule.
The message model therefore has no state in which a trailing snoop response
is on its way to its entry, and the second case of the reserve never applies
in it.

Pipeline model
--------------

``model/snoop_pipeline.m`` advances the table one clock cycle per rule. It
contains the following:

- The port registers of the four snoop streams, both copies' write data, and
  the occupancy of the DAT skew FIFO, which limits the leading DAT credits.
- The queues of the leading RSP, trailing RSP and trailing DAT streams.
  Leading DAT is never queued.
- The entry flops, the payload macro with its registered write, the write
  bypass, and the line buffer.
- The admission stage: leading DAT first, then at most one first arrival and
  one later arrival per cycle, with same-cycle pairs made at once. An RSP
  pair leaves in its own slot. A snoop data pair writes its trailing half,
  reads it back through the write bypass, and leaves in the next slot with
  its trailing credit when no ready entry waits and that slot is free, or
  becomes a ready entry.
- Slot ownership at the outbound registers, ready entries read out oldest
  first into a free slot with a pool credit, and the credit rules. Each
  cycle's forwarding takes the reserve from the trailing snoop port
  registers and queues, the entries and the FIFO occupancy as they are
  registered at the edge, as the RTL does.

Every fixed latency is shortened to one cycle. The model keeps the relation
that matters: a ready entry read out in a cycle competes for the slot of the
trailing flit that is admitted in the same cycle. The admission candidate
register is not modelled, because the head of a stream is admitted in the
cycle in which it is chosen. A trailing flit owns the outbound register of its
channel in the cycle after its admission. Macro rows of a free entry are
undefined, so a read of an unwritten row is an error. Trailing snoop data
loaded beside leading snoop data with the same index is marked, because it
must never keep its slot, and a snoop data pair read out at once may take that
slot.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Message model
     - Pipeline model
   * - Table entries
     - 32
     - 2
     - 2
   * - TxnIDs (0 and 2 share entry 0)
     - 4,096
     - 3
     - 3
   * - Outbound credits per channel
     - 1 or more
     - 2, and 1 in the one-credit runs
     - 3, and 2 or 1 in the two- and one-credit runs
   * - Copy credits per channel
     - 15
     - 2
     - 2 leading (1 on DAT, the FIFO depth), 3 trailing
   * - Reserve (RSP, DAT)
     - 0 or 1, from the table and the FIFO
     - 0 or 1, from the table and the FIFO
     - 0 or 1, from the table and the FIFO
   * - DAT skew FIFO depth
     - 128
     - 1
     - 1
   * - Snoop queue depth
     - 16
     - not modelled
     - 2
   * - ``SNOOP_TIMEOUT`` (ticks)
     - 256
     - 2
     - not modelled

Checks
------

Both models check these properties:

- Ownership: an entry holds only a TxnID of its own index, in the state that
  matches which copies have sent, and every response is held in exactly one
  place (port register, queue or entry).
- Data: a later arrival and a ready readout read the payload and line of
  their own TxnID. A stale or unwritten row is an error.
- Order: at most one flit enters an outbound register per cycle, a
  trailing write-data flit always keeps its own slot, and trailing snoop
  data with the index of the leading snoop data beside it never does.
- Credits: no flit leaves without an outbound credit, the trailing copy's
  credits plus the pool plus the credits carried by flits equal the outbound
  credits received and not used, and no copy holds more than its maximum.
- Deadlock: rumur's deadlock detection (a state with no enabled rule), and a
  liveness property (from every state, once the interconnect stops offering
  new snoops and write data, a state is reachable in which every response
  and every write has left). An idle rule is enabled only in a drained state, so a stuck
  state that has not drained is reported.

The liveness property is rumur's "always eventually reachable" form, not a
fairness-based "always eventually". It finds a state from which no path
drains, but not a starvation that a fair scheduler would avoid.

The message model has a plain run and a fault-free run. The plain run allows
timeouts and the idle credit ticks, and checks the states after a fault. The
fault-free run discards every state with a fault and generates no idle credit
ticks, so its liveness property shows that every response leaves without
relying on a timeout. Both runs are made at the size in the table and again
at one outbound credit per channel. The pipeline model is run at three, two
and one outbound credits per channel.

Results
-------

The figures below come from the runs of ``make model`` and ``make
model-seeded`` at the change that put the second case into the reserve, with
four threads on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``snoop_messages``
     - 1,714,704
     - 37 s
     - no error
   * - ``snoop_messages_fault_free``
     - 970,688
     - 25 s
     - no error
   * - ``snoop_pipeline``
     - 365,356
     - 122 s
     - no error
   * - ``snoop_messages_one_credit``
     - 466,848
     - 9 s
     - no error
   * - ``snoop_messages_fault_free_one_credit``
     - 231,192
     - 6 s
     - no error
   * - ``snoop_pipeline_one_credit``
     - 18,790
     - 8 s
     - no error
   * - ``snoop_pipeline_two_credits``
     - 98,910
     - 38 s
     - no error

The seven runs of ``make model`` took 245 s together, besides translation and
compilation, and 4 min 26 s with them. Most of each run's time is the liveness
proof, which follows the full state exploration.

Seeded bugs
-----------

Each seeded run sets one seeded bug, at the sizes in the table or at one
outbound credit, and must fail with the named error. The reserve is only
needed where the trailing copy may hold every outbound credit, so the
pipeline model lets the trailing copy hold 3 credits, as many as the receiver
grants.

No seeded bug leaves out the second case of the reserve, because without it
a leading later arrival leaves late but nothing stalls, and no property of
the models measures latency.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeded bug
     - Caught as
     - States, time
   * - ``messages_no_reserve``
     - no reserve credit
     - deadlock: the trailing copy holds every RSP credit with nothing to
       send, and a ready entry waits
     - 647,273, 4 s
   * - ``messages_double_forward``
     - a forwarded credit stays in the pool
     - trailing credits exceed the outbound credits
     - 419, 0 s
   * - ``messages_lost_return``
     - a trailing credit return flit keeps its outbound credit
     - deadlock after link deactivation
     - 3,082,165, 22 s
   * - ``messages_first_keeps_credit``
     - a trailing first arrival keeps its outbound credit
     - deadlock
     - 42,893, 0 s
   * - ``messages_fixed_reserve``
     - the old fixed reserve of 1, at one outbound credit
     - deadlock: the pool keeps its only credit, so the trailing copy never
       sends the twin of a leading response
     - 2,411, 0 s
   * - ``messages_no_fifo_exception``
     - the reserve without the DAT FIFO exception, at one outbound credit
     - deadlock (see Findings)
     - 139,927, 1 s
   * - ``pipeline_no_bypass``
     - no write bypass
     - read of an unwritten payload row
     - 382, 0 s
   * - ``pipeline_waited_keeps_slot``
     - a trailing later arrival that waited keeps its own slot
     - two flits for one outbound register
     - 40,694, 1 s
   * - ``pipeline_no_reserve``
     - no reserve credit
     - liveness property violated
     - 481,540, 184 s
   * - ``pipeline_no_payload_port_check``
     - ready readout ignores the payload read port
     - two reads of the payload macro in one cycle
     - 44,035, 3 s
   * - ``pipeline_pair_keeps_slot``
     - a same-cycle pair of snoop data read out at once keeps its own slot
       as well as the next one
     - flit sent without an outbound credit: one trailing credit pays for
       both slots
     - 918, 0 s
   * - ``pipeline_pair_ignores_next``
     - the pair counts the next slot as free whatever the trailing flit
       behind it is
     - two flits for one outbound register
     - 14,893, 1 s
   * - ``pipeline_pair_pool_credit``
     - the pair takes a pool credit as well as carrying its trailing one
     - outbound credits not conserved
     - 1,124, 0 s
   * - ``pipeline_fixed_reserve``
     - the old fixed reserve of 1, at one outbound credit
     - liveness property violated
     - 2,312, 1 s
   * - ``pipeline_no_fifo_exception``
     - the reserve without the DAT FIFO exception, at one outbound credit
     - liveness property violated, in the same case as the message model
     - 16,576, 9 s

The search is multithreaded and stops at the first error, so the state
counts of the seeded runs vary from run to run. ``make model-seeded`` took
4 min 43 s in all.

Findings
--------

The models found three faults in the rules as the models first stated them
from the specification's Timers and Snoop path sections. The models now follow
the corrected rules below, and the specification's Timers and Snoop path
sections state them. The snoop unit testbench covers them with the runs
timeout_edge, ready_vs_later and ready_next_cycle.

- A partner's arrival advances the missing copy's progress tick. The entry
  that it completes could therefore time out in the cycle in which it pairs.
  Pairing now wins over the timeout in that cycle.
- A ready entry reads its payload row for the readout. The rule named
  only the line buffer read port and the slot as conditions, so a ready
  readout and an admitted later arrival could read the payload macro in the
  same cycle. The readout now also needs the payload read port, and the
  later arrival has priority.
- A ready entry read out in the cycle in which it became ready would read a
  payload row that is not yet written. A ready entry is now read out at the
  earliest in the next cycle, through the write bypass. The RTL needs no
  bypass, because its entries reach the ready list several cycles after the
  row is written, while the model shortens every latency to one cycle.

The one-credit runs show why the forwarding rule changed. Under the old fixed
reserve of 1, a receiver that grants a single credit on RSP or DAT stops that
channel, because the pool keeps its only credit and the trailing copy gets
none (``messages_fixed_reserve`` and ``pipeline_fixed_reserve``). The pair
then hangs with no fault.

The DAT FIFO exception is needed as well, as ``messages_no_fifo_exception``
shows. In its counterexample the leading copy's write data fills the
one-deep DAT FIFO, so the leading copy gets no DAT credit. The trailing copy
spends its only DAT credit on a snoop data first arrival, and the credit goes
back to the pool, where the reserve keeps it for that entry. The trailing
copy then cannot send the write data that would drain the FIFO, and the
leading copy can never send the partner. ``pipeline_no_fifo_exception``
reaches the same state cycle by cycle. With the exception, both models pass
at one credit.

Decisions
---------

These choices were made in writing the models. Where one is a rule of the
design, it belongs in the specification.

- Both copies send the same sequence on each channel, so the responses
  pending from one copy are answered before new ones. The trailing copy
  sends write data only after the leading copy has sent it, and the leading
  copy sends no write data while a trailing-first snoop data response is
  pending. Response order between entries is otherwise free.
- The pipeline model does not order the trailing write data against snoop
  data. Its trailing copy may send write data before snoop data that the
  leading copy sent ahead of that write, which the message model forbids.
- In the pipeline model a leading write counts in the FIFO from the edge that
  loads its port register. The RTL's FIFO counts it one edge later, so the
  RTL may forward the last DAT credit one cycle later than the model.
- The interconnect reuses a table index only after the response holding it
  has left. Collisions are therefore errors on legal traffic. The constant
  ``ILLEGAL_REUSE`` lets you check the collision fault instead.
- Credit return flits do not advance the progress tick.
- A tick of the idle-credit kind is a free choice whenever the copy holds a
  credit, and stands for a credit held past ``CREDIT_TURNAROUND``.
- At a fault the table and the skew FIFO are flushed, and every later
  trailing flit returns its credit. A ready entry that can never leave would
  otherwise keep trailing credits stopped.
- The outbound link stays up, because only ``rst_n`` takes it down, and
  ``rst_n`` is not modelled.
- A same-cycle pair uses both admission places of its cycle. If its trailing
  flit had waited, the pair becomes a ready entry. The RTL does the same for
  snoop data pairs, whose trailing flit never waited. An RSP pair in the RTL
  uses neither place, because it reads and writes no table macro.
- The admission priority is fixed: leading DAT, trailing DAT, trailing RSP,
  leading RSP. The RTL keeps leading DAT first but lets the other three
  streams take turns, which the model's fixed order covers only in part.
- The leading RSP credit is granted only while the leading RSP queue has room
  for every outstanding credit.

What the models leave out
-------------------------

- The REQ channel, which carries no snoop traffic, and the compare of
  ordered flits.
- Header, byte-enable and CRC mismatches. Both copies are correct in every
  run, and a mismatch only raises a fault.
- ``rst_n``, ``hresetn``, BIST mode and the AHB registers.
- Exact latencies. The pipeline model shortens them to one cycle, and the
  message model has no cycles.
- The timers in the pipeline model and the skew watchdog in both.
- The count of ticks against cycles, for example a steady trickle of
  outbound credits at 120 cycles of skew. The message model checks only
  which events tick.
- Sizes above those in the table. Larger sizes were not run.
