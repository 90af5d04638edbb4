Hacksaw-LSC specification
=========================

Hacksaw-LSC is the lockstep comparator between the two copies of a CPU
cluster pair and the SoC interconnect of an ADAS SoC. Both copies drive
CHI-style REQ, RSP and DAT channels with credit flow control, and the trailing
copy runs up to 120 cycles behind the leading copy. The block holds the
leading copy's traffic until the trailing copy produces the same flits,
checks every pair, and sends one checked copy out on a single outbound CHI
port. Every disagreement, timeout and protocol error becomes a fault that is
reported to the safety manager. The block also owns the memory BIST and the
scan of its own macros, and it carries the system cache's fill bus across its
east half.

The block is built in ASAP7 and closes at 1.06 GHz at the slow corner (SS,
0.63 V, 100 C). The SoC contains four instances, one per lockstep pair.

Ports, flit fields and registers are specified in :doc:`interface`. The
requirements that this document answers are those of the Hacksaw-LSC
requirements (sections Function, Floorplan and Targets).

The design
----------

Traffic from each copy takes one of two paths, chosen by channel and opcode at
the port registers.

* REQ flits and write data (DAT with a write-data opcode) take the *ordered
  path*. The leading flit waits in a skew FIFO until its trailing twin
  arrives, and the two are compared bit for bit.
* Snoop responses (every RSP flit that is a SnpResp, and DAT flits with the
  SnpRespData opcode) take the *snoop path*. They can arrive in either order,
  so they are paired by transaction ID in the snoop alignment table. Headers
  are compared directly, and the 512-bit lines are compared through CRC-32.

The units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Copy ports
     - Port registers, opcode decode, link activation, credit counts and
       progress ticks for each copy (``lsc_copy_port``).
   * - Ordered path
     - Skew FIFOs for REQ and write data, the trailing pipeline, the full
       compare and the skew watchdog (``lsc_ordered``).
   * - Snoop path
     - Admission stage, snoop queues, the alignment table with its timeouts,
       the line buffer and the readout (``lsc_snoop``).
   * - CRC engines
     - Three instances of ``lsc_crc``: one per input line (``u_crc_lead``,
       ``u_crc_trail``) and one on the leading line as it is read out
       (``u_crc_buf``).
   * - Outbound port
     - Output registers, slot ownership, the outbound credit pools and the
       forwarding of credits to the trailing copy (``lsc_outbound``).
   * - Fill bus
     - Two register stages for the system cache's 288-bit fill bus.
   * - Faults and registers
     - Sticky fault causes, the registered ``fault`` output and the AHB-Lite
       register block on ``hclk``.
   * - BIST
     - A March C- controller and one collar on every macro.

Levels and size
---------------

The CRC trees are the only wire-bound logic in the block. Each is closed once
as ``lsc_crc`` with its 512 inputs along one long edge, and placed three times
beside its data source. Everything else is flat at the top, so the compare
paths keep their full-cycle budgets.

The plan estimated 33,000 cells at the top and 5,000 per CRC. The first
synthesis (slow corner, LVT, registers kept) counted the cells below. The CRC
generator matrix over 512 bits has 7,989 ones, and shared XOR trees map it to
2,522 cells.

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 17 17

   * - ``SNOOP_ENTRIES``
     - ``hacksaw_lsc`` (top)
     - ``lsc_crc``
     - All levels
     - Table macros
   * - 32
     - 46,882
     - 3 x 2,522
     - 54,448
     - 64x64
   * - 64
     - 52,527
     - 3 x 2,522
     - 60,093
     - 64x64
   * - 128
     - 61,857
     - 3 x 2,522
     - 69,423
     - 128x64

Snoop table size
~~~~~~~~~~~~~~~~

The sizing parameter is ``SNOOP_ENTRIES`` in ``lsc_pkg``. The requirements
accept 32 to 128 entries, and the table index is
TxnID[log2(``SNOOP_ENTRIES``)-1:0], so the design takes 32, 64 or 128. It
was set at first synthesis to the value whose total comes nearest 48,000
cells over all levels. That value is 32, with 54,448 cells. The table macros
follow it in depth, and it sets the snoop rate (see `Snoop rate`_).

After scan insertion the top has 16,975 scan flops (run top-scan40), and
15,949 once the same-cycle bypass registers left (run make-signoff-4),
against the 12,000 that the plan counted. The released layout has 15,951,
since its third ECO puts two registers of the status handshake on a chain
(run eco3-1). `Scan and clock gating`_ gives the
effect on the chains.

Memories
~~~~~~~~

Every macro is a two-port register file behind the wrapper ``lsc_ram_128x64``
or ``lsc_ram_64x64`` and the collar ``lsc_mem_collar``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Use
     - Count
     - Part
     - Contents
   * - REQ skew FIFO
     - 2
     - 128x64
     - REQ flit, 64 bits per macro
   * - DAT skew FIFO
     - 10
     - 128x64
     - DAT flit, 64 bits per macro (624 of 640 bits used)
   * - Snoop payload
     - 1
     - 64x64
     - First arrival's RSP flit, or its DAT header in [47:0] with the XOR fold
       of the byte enables in [63:48]
   * - Snoop CRC
     - 1
     - 64x64
     - First arrival's input CRC, leading in [31:0] or trailing in [63:32]
   * - Line buffer
     - 8
     - 64x64
     - Leading copy's 512-bit line

At 32 entries the table macros are 64x64 parts with the top address bit held
at zero. BIST still tests all 64 rows. A table of 128 entries uses 128x64
parts, as the derivative does (see `Derivative with 128 snoop entries`_).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 0.943 ns (1.06 GHz)
     - Core, BIST and fill bus
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite registers, asynchronous to ``clk``
   * - shift
     - ``clk``, ``hclk``
     - 10 ns (100 MHz)
     - Scan shift, with both clock ports driven by the tester

Uncertainty is 28 ps for setup and 8 ps for hold in every mode. Derates are
5% early and late on cells and nets, and 10% on the SRAMs, because the SRAMs
have a typical view only. Timing that rests on the SRAM model is therefore an
estimate. SLVT cells are at most 28% of all cells, and LVT is unrestricted.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Case analysis
     - What is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 0
     - Functional paths on ``clk`` and ``hclk``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``bist_mode`` = 0
     - Scan chains at 100 MHz on both clocks
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 1
     - BIST controller, collars and macros at 1.06 GHz

Every signal that crosses between ``clk`` and ``hclk`` goes through a two-flop
synchronizer, and multi-bit values cross with a request and acknowledge
handshake. All crossings are inside the AHB register block. A handshake's held
word changes only when the source launches a new word, and never while its
request is unacknowledged. The source's reset leaves the held word alone, and
after the reset the source waits until a request that was in flight has been
taken and acknowledged before it launches again: 3 ``hclk`` cycles for the
control word and the clear requests, and 15 ``clk`` cycles for the status
word, which the slower ``hclk`` domain takes.

Core reset
~~~~~~~~~~

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through a two-flop reset synchronizer. Every other ``clk`` flop that
has a reset uses the synchronized reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. Control state is reset. Wide data registers
are not, and their valid bits are. Note that ``clk`` must run while ``rst_n``
is asserted, because the reset takes effect at the next ``clk`` edge.

``rst_n`` is a reset of the pair's link layer. The SoC asserts it together
with the resets of both copies' CHI ports and of the outbound receiver (see
:doc:`integration`). When ``rst_n`` is asserted alone, the following happens:

* Every flit, FIFO entry, table entry, queue entry, credit count, timer and
  fault in the core is cleared, and ``fault`` falls.
* Every link stops. No credit is granted and no flit is accepted or sent.
* The AHB registers keep their values.
* The fill bus keeps running (see `Fill bus`_).

After release the core asks the ``hclk`` domain for the control word. It
requests no outbound link and acknowledges no copy link until that word has
arrived, so the core never runs with defaults that software has overwritten,
and no credit can be sent in the first cycles after release and lost.

Fabric reset
~~~~~~~~~~~~

``hresetn`` resets the ``hclk`` domain. The AHB system releases it in step
with ``hclk``, so it is used directly as a synchronous reset, and a transfer
whose address phase falls in the first cycle after release is accepted.
``ahb_hreadyout`` is high during reset, as AHB-Lite requires, and transfers
during reset are ignored.

When ``hresetn`` is asserted alone, the AHB registers return to their reset
values, and the reset values are sent to the core, which keeps running. Fault
status lives in the core and is mirrored into the ``hclk`` domain
continuously, so the status registers read correctly again shortly after
``hresetn`` ends. :doc:`interface` gives the bound.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Port
     - While ``rst_n`` is asserted
     - While ``hresetn`` is asserted
   * - Copy ports
     - Link acknowledge low, no credit, no flit accepted
     - Unaffected
   * - Outbound port
     - Link request low, no flit sent
     - Unaffected
   * - AHB-Lite
     - Unaffected (writes to control registers reach the core after its
       reset)
     - Transfers ignored, ``ahb_hreadyout`` high
   * - Fill bus
     - Unaffected
     - Unaffected

Link activation
---------------

The three CHI links use the link activation handshake of CHI. Credits are
exchanged only while a link runs.

On a copy link the copy drives ``<copy>_linkactivereq`` and the block drives
``<copy>_linkactiveack``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - State
     - Request
     - Acknowledge
     - Behaviour
   * - STOP
     - 0
     - 0
     - No credit, no flit.
   * - ACTIVATE
     - 1
     - 0
     - The block raises the acknowledge once its reset has ended, the control
       word has arrived and ``bist_mode`` is low.
   * - RUN
     - 1
     - 1
     - Credits are granted and flits accepted.
   * - DEACTIVATE
     - 0
     - 1
     - No new credit is granted. A credit granted in the last cycle of RUN
       can be on ``lcrdv`` in the first cycle in which the request is low,
       and the copy returns it. The copy returns each unused credit as a
       credit return flit and may still send flits with credits it holds. The
       block drops the acknowledge when the copy's outstanding credits on all
       three channels have reached zero. The acknowledge is low two cycles
       after the flit that returns the last outstanding credit.

Flits are accepted while the acknowledge is high and the copy holds a credit
on the channel. A flit that arrives while the acknowledge is low, or without a
credit, is a protocol error and is dropped. A copy that raises its request
again before the block has dropped the acknowledge returns to RUN. A fault
does not change the link state.

On the outbound link the block drives ``out_linkactivereq`` and the receiver
drives ``out_linkactiveack``. The block raises the request once its reset has
ended, the control word has arrived and ``bist_mode`` is low, and keeps it
high until ``rst_n``. Outbound credits are counted only while request and
acknowledge are both high, and flits are sent only then.

Credits
-------

The block counts, per copy and per channel, the credits it has granted that
no flit has returned yet (outstanding credits). A credit is returned by any
flit that the block accepts from the copy, credit return flits and flits with
a protocol error included. CHI allows at most 15 outstanding credits per
channel, and no rule below ever grants a 16th. A grant is on the copy's
``lcrdv`` pin one cycle after the block decides it.

Leading copy
~~~~~~~~~~~~

A REQ or DAT credit is granted to the leading copy while all of these hold:

* the leading link is in RUN,
* fewer than 15 credits are outstanding on the channel,
* the channel's FIFO occupancy plus its outstanding credits is below 128, so
  that the sum stays at or below 128 after the grant.

FIFO occupancy counts a leading flit from the edge that takes it into its port
register until the edge at which the trailing pipeline issues the read of its
entry (``T2`` in the ordered path's table). The entry is physically read one
edge later, but a credit granted at that edge cannot produce a write earlier
than three edges after it, so the early release is safe.

A leading DAT credit can also carry snoop data. Snoop data never enters the
FIFO. Like every leading flit, it returns its credit when it is taken into
the port register, and the admission stage takes it in the next cycle.

An RSP credit is granted to the leading copy while the link is in RUN, fewer
than 15 credits are outstanding, and the outstanding credits are fewer than
the free entries of the leading RSP queue. The free entries are 16 less the
flits in the queue and less a flit in the leading RSP port register.

Depth and credits at 120 cycles of skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a leading flit on the pins in cycle j. It is taken into its port register
at edge j+1. Its trailing twin is on the pins in cycle j+120, enters ``T1`` at
edge j+121, and issues the read at edge j+122. The flit therefore counts as
occupancy for 121 cycles, and at one flit per cycle the FIFO holds 121
flits. A depth of 128 covers this with the macros' natural depth and leaves
128 - 121 = 7 slots for the leading copy's credit loop.

A slot that is freed at edge P is granted at edge P+1, and the flit that
spends the credit is taken into the port register at edge P+2+d, where d is
the cycles the leading copy takes from seeing a credit on its pins to driving
the flit on its pins. One flit per cycle needs 2 + d to be at most 7, so d
must be at most 5 cycles. :doc:`integration` passes this on to the SoC.

Trailing copy and the outbound pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits for the trailing copy come from the outbound receiver. For each
channel c, ``pool[c]`` counts the outbound credits that the block holds: those
received and neither forwarded to the trailing copy nor taken by a ready snoop
entry.

One credit is forwarded from ``pool[c]`` to the trailing copy when all of these
hold:

* the trailing link is in RUN,
* fewer than 15 credits are outstanding to the trailing copy on the channel,
* ``pool[c]`` is greater than ``reserve[c]``,
* on RSP and DAT, the snoop path holds no flit that waits for a free slot
  (see `Ready entries`_).

``reserve[c]`` is 0 for REQ. On RSP and DAT it is 1 while the trailing copy
holds a credit on that channel, while a trailing snoop response of that
channel is on its way from its port register to its entry, or while an entry
of that channel holds a trailing first arrival or is ready, and 0 otherwise.
Such an entry needs a pool credit to leave, and the trailing copy may hold
every other credit with nothing to send, so one credit stays in the block for
it. On DAT the second and third cases do not count while the skew FIFO holds a
leading flit. The trailing copy still owes that write data, and the leading
copy cannot send the partner of a trailing first arrival until those writes
drain the FIFO, so keeping the credit would hang the pair. With these rules a
receiver that grants a single credit on any channel carries traffic without
deadlock. The snoop models check the rule at one and two credits (see
:doc:`models`).

Each outbound credit is forwarded at most once. A trailing flit carries the
credit that was forwarded for it and spends it when it leaves on the outbound
port in its own slot (see `Outbound port`_). Every trailing flit that does not
leave in its own slot returns its credit to ``pool[c]``, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Trailing flit
     - Credit returned to the pool
   * - RSP credit return flit, or RSP flit with a protocol error
     - In the cycle after its port register
   * - REQ or DAT credit return flit, flit with a protocol error, trailing
       ahead, ordered mismatch, or ordered flit while the port is quiet
     - When it reaches ``T5``, in the cycle before its unused slot
   * - Snoop first arrival, snoop later arrival that waited, same-cycle
       snoop data pair made ready, colliding snoop flit, or snoop flit while
       the port is quiet
     - When the admission stage decides it
   * - Own-slot snoop later arrival, RSP pair, or snoop data pair read out
       at once, that fails a check
     - When the check is made
   * - Snoop flit that leaves in its own slot, or snoop data pair read out
       at once (one slot after its own)
     - Spent on the outbound port

The snoop path counts its returns one cycle after the event and hands them to
the pool at one per cycle and channel. A ready snoop entry takes one credit
from ``pool[c]`` when it leaves.

Two assertions in ``lsc_outbound`` hold on every channel: no flit leaves
without an outbound credit, and the trailing copy never holds more than 15
credits. The full count (the trailing copy's credits, plus the credits that
trailing flits carry, plus ``pool[c]``, equal to the outbound credits received
and not yet used) is checked by the snoop models, not asserted in the RTL.
Because of it, the trailing pipeline never stalls once it has accepted a flit.

Outbound credit loop
~~~~~~~~~~~~~~~~~~~~

The table below follows one outbound credit around its loop at latencies of
two cycles: a trailing copy that drives its flit two cycles after the credit
is on its pins, and a receiver that returns the credit two cycles after the
flit is on its pins. A copy may drive a flit in the cycle after its credit is
on ``lcrdv``, and the receiver may return a credit in the cycle after the
flit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - Credit on ``out_<ch>_lcrdv``, taken into the pool at the end of the
       cycle
   * - 1
     - Credit in ``pool[c]``, forwarded
   * - 2
     - Credit on ``trail_<ch>_lcrdv``
   * - 4
     - Trailing flit on the trailing pins
   * - 10
     - Flit on ``out_<ch>_flit`` (six cycles through the block)
   * - 12
     - Credit back on ``out_<ch>_lcrdv``

The loop is 12 cycles, so one flit per cycle needs 12 circulating credits per
channel, and a credit that the pool keeps for a snoop entry adds one. The
receiver must grant at least one credit per channel, and 13 for one flit per
cycle, and one more for every cycle that the trailing copy or the receiver
adds to the latencies above. A same-cycle pair of snoop data leaves one cycle
after its own slot with its trailing flit's credit, so at zero skew the DAT
loop is 13 cycles, and one snoop data response per cycle needs 14 DAT
credits.

Credits after a fault
~~~~~~~~~~~~~~~~~~~~~

After a fault the outbound port is quiet, and every accepted flit is dropped.
Credits keep flowing: leading credits are granted again as the dropped flits
return them, and trailing flits return their outbound credits to the pool, so
neither copy deadlocks. See `Faults`_ for how the FIFOs and the table are
emptied.

Ordered path
------------

Every REQ flit other than a credit return, and every DAT flit with a
write-data opcode, takes the ordered path. The leading flit is written into
its channel's skew FIFO (two 128x64 macros for REQ, ten for DAT). When the
trailing flit arrives, the FIFO head is read and compared bit for bit. Only a
matching pair is forwarded, and the flit that leaves is the trailing copy's.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Leading
     - Trailing
   * - 1
     - ``L1`` port register at the north edge
     - ``T1`` port register at the south edge
   * - 2
     - Macro write (through the collar mux)
     - ``T2``, read address of the head entry
   * - 3
     -
     - Macro read, data at the macro pins, ``T3``
   * - 4
     -
     - ``R4`` first flop at the macro pins, ``T4`` in the macro channel
   * - 5
     -
     - ``M5`` per-macro mismatch flags (64-bit compare, local to each macro),
       ``T5``
   * - 6
     -
     - ``O6`` outbound register, loaded from ``T5`` when all flags of the
       channel are clear

A trailing flit on the pins in cycle 0 is on the outbound pins in cycle 6,
which meets the six-cycle limit at zero skew with no bypass. ``T5`` holds the
trailing flit for the cycle in which ``M5`` is formed. Trailing flits that do
not take the ordered path (credit returns and protocol errors on REQ and DAT)
still pass through ``T2`` to ``T5`` as a token without data, so that their
credit returns to the pool in the cycle of their unused slot.

Pairing rule
~~~~~~~~~~~~

The trailing flit taken into ``T1`` at edge t is paired with the oldest
leading flit on the same channel that was taken into ``L1`` at edge t or
earlier and has not been paired yet. At zero skew the two arrive in the same
cycle and pair normally. If there is no such leading flit, the trailing copy
is ahead, which it never is on the ordered channels. The trailing flit is then
dropped and the trailing-ahead cause is raised while it is in ``T1``.

A pair that differs raises the REQ or DAT mismatch cause. Both flits are
consumed, and neither is sent.

Snoop path
----------

Every SnpResp on RSP and every SnpRespData on DAT goes to the snoop alignment
table. The table has ``SNOOP_ENTRIES`` entries and is indexed by
TxnID[log2(``SNOOP_ENTRIES``)-1:0]. Each entry keeps in flops its state
(empty, leading first, trailing first, ready), its channel, the upper TxnID
bits and the missing copy's tick count at the first arrival (see `Timers`_).
Its payload is in two macros of the table's depth, written only by first
arrivals (the trailing half of a same-cycle pair of snoop data is one):

* the payload macro holds the first arrival's RSP flit whole, or its DAT header
  in [47:0] with the XOR of the four 16-bit words of its byte enables in
  [63:48],
* the CRC macro holds the first arrival's input CRC, the leading copy's in
  [31:0] and the trailing copy's in [63:32], chosen by the write mask.

Snoop data must carry all byte enables (anything else is a protocol error at
the port register), so the fold is zero for both copies and is compared as part
of the header. The leading copy's line is written into eight more macros (the
line buffer) at its index by every leading snoop DAT flit, from its port
register. The trailing line is never stored. It is checked through its input
CRC only.

Checks
~~~~~~

A pair is checked three ways:

* the RSP flits, or the DAT payload words (header and byte-enable fold), are
  equal,
* on DAT, the leading input CRC equals the trailing input CRC,
* on DAT, the readout CRC of the buffered leading line, computed by
  ``u_crc_buf`` as the line leaves, equals the first arrival's stored input
  CRC.

Each check that fails raises its own cause (snoop header, CRC between copies,
readout CRC), and the response is not sent. Note that when a leading-later
response or a same-cycle pair of snoop data is read out at once and the two
lines differ, the stored CRC is the trailing one, so both the
CRC-between-copies cause and the readout CRC cause are raised. When it waits
on the check-only path instead (see `Ready entries`_), only the
CRC-between-copies cause is raised, because its entry is freed without a
readout.

Every snoop DAT line leaves through the line buffer and is checked by
``u_crc_buf``. The CRC engine takes its input from the line read register
alone, so the line of a same-cycle pair is written into the buffer and read
back like any other (see `Same-cycle pairs`_).

The flit that leaves on RSP is the RSP flit that both copies sent. On DAT it
is the leading copy's line with the header that both copies sent and all
byte enables set.

An arrival pairs with its entry only if the entry holds the other copy's first
arrival with the same upper TxnID bits. If that first arrival came on the
other channel, the pair counts as a snoop header mismatch, and the entry is
freed. Any other arrival
at an entry that is not empty is a table collision: the entry holds this
copy's flit, another TxnID of the other copy, or a pair that is ready and
waits for its slot. The colliding flit is dropped and the entry keeps what it
holds. Note that a colliding leading snoop DAT flit has already written its
line into the line buffer, so if the collision cause is masked, the entry's
own response later fails its readout CRC check.

Admission stage and queues
~~~~~~~~~~~~~~~~~~~~~~~~~~

There are four snoop streams: leading DAT, trailing DAT, trailing RSP and
leading RSP. Each stream has a candidate register between its port register
and the table. The admission stage decides the candidates of one cycle
together. It admits at most one first arrival, which writes the payload and
CRC macros, and one later arrival, which reads them, so every table macro sees
at most one write and one read per cycle.

* Leading snoop DAT is taken into its candidate register in the cycle after
  its port register and always wins the place it needs, first or later. Its
  line goes into the line buffer and is never queued.
* The other three streams each have a 16-entry queue, one more than the
  credits that can be outstanding on them. A candidate is taken from the
  queue head, or straight from the port register when the queue is empty. The
  trailing DAT queue keeps only the payload word and the input CRC.
* The three queued streams take turns (round robin), separately for the first
  and the later place.
* When two candidates of one cycle map to one entry and are not a same-cycle
  pair, the lower of leading DAT, trailing DAT, trailing RSP and leading RSP
  waits one cycle and is then decided against the updated entry.

Both copies' flits for one TxnID form a *same-cycle pair* when they are
candidates in the same cycle, the trailing one came straight from its port
register and the entry is empty. An RSP pair takes neither admission place,
because it reads and writes no table macro. It is checked from the candidate
registers and leaves in the trailing flit's own slot. A snoop data pair takes
both places, as `Same-cycle pairs`_ describes.

A trailing later arrival that is decided in the cycle after its port register
keeps its outbound slot. One that waited in its queue gives up its slot. Its
credit returns to the pool, it is checked on a check-only path, and its entry
becomes ready and leaves in a free slot. A trailing flit that waited is never
part of a same-cycle pair, so it is always admitted as a first or a later
arrival.

Edge table
~~~~~~~~~~

The table follows the three common cases of snoop data from the later copy's
port register (edge 1). "Leading copy later" and "Both copies in one cycle"
are the cases in which the entry is read out at once (see `Ready entries`_
and `Same-cycle pairs`_).

.. list-table::
   :header-rows: 1
   :widths: 8 31 31 30

   * - Edge
     - Trailing copy later
     - Both copies in one cycle
     - Leading copy later
   * - 1
     - ``P1`` port register
     - ``P1`` of both
     - ``P1``
   * - 2
     - Candidate register. Input CRC registered in ``u_crc_trail``. Line
       buffer read at the trailing flit's index
     - Candidate registers, both input CRCs registered. Line written into
       the buffer. The pair is decided in this cycle
     - Candidate register. Input CRC registered in ``u_crc_lead``. Line
       written into the buffer. The later arrival is decided in this cycle
   * - 3
     - Payload and CRC macros read. Line read register loaded, readout CRC
       input
     - Payload and CRC rows written, write register loaded. Line buffer read
       if the pair is read out at once
     - Payload, CRC and line buffer read
   * - 4
     - Payload and CRC read registers. Readout CRC registered in
       ``u_crc_buf``. Header, input CRCs and readout CRC compared
     - Bypass register in place of the payload and CRC read registers. Line
       read register loaded, readout CRC input
     - Read registers at the macro pins, readout CRC input
   * - 5
     - Checked flit presented to the outbound register
     - Readout CRC registered, all checks compared
     - Readout CRC registered, all checks compared
   * - 6
     - ``O6`` outbound register
     - Checked flit presented
     - Checked flit presented
   * - 7
     -
     - ``O7`` outbound register, the slot after the pair's own
     - ``O7`` outbound register

Each ``lsc_crc`` takes its 512 inputs straight from flops and registers only
its result, so a CRC costs one cycle. ``u_crc_buf`` reads the line read
register, the first flop after the line buffer macros, and nothing else. The
line therefore cannot reach the readout CRC before edge 4 of a pair whose
line is written at edge 2, and a same-cycle pair of snoop data leaves one
cycle after its own slot.

A first arrival decided in one cycle writes its row at the next edge, and a
later arrival decided one cycle later reads it one edge after that, so a pair
whose copies arrive in consecutive cycles reads the macros. Only the two
halves of a same-cycle pair are decided in one cycle, and their write and
read of the payload and CRC macros would meet on one edge. That read goes to
the write bypass instead (see `Same-cycle pairs`_).

A checked response leaves at most 7 cycles after the later copy's flit is on
its pins, provided there is no contention. It leaves after 6 cycles when the
trailing copy is later and the flit is admitted at once, and when an RSP pair
arrives in one cycle. With a single receiver credit on the channel, a leading
later arrival 1 or 2 cycles behind a trailing first arrival waits for the
credit that the first arrival returns, and leaves after 11 cycles.

Same-cycle pairs
~~~~~~~~~~~~~~~~

A same-cycle pair of snoop data is handled like a leading-later pair whose
first arrival was decided in the same cycle. The trailing half is the first
arrival and the leading half the later arrival. The pair takes both admission
places of its cycle, which the leading DAT stream always wins, so an RSP
first or later arrival waits for as long as snoop data pairs follow in
consecutive cycles. A trailing RSP later arrival that waits gives up its slot
and leaves as a ready entry. No flit is lost and no timeout follows, because
a flit in its queue holds off the timeout of its entry.

A DAT port register *holds snoop data* when it holds a SnpRespData flit that
was accepted with all byte enables set. Only such a flit in the leading DAT
port register becomes the leading DAT candidate in the next cycle. Write
data, a credit return flit, a flit with a protocol error and an empty
register hold no snoop data, whatever header bits they keep. The rules below
compare indexes only of port registers that hold snoop data.

In the cycle of the pair (edge 2 to 3):

* the payload macro is written with the trailing payload word and the CRC
  macro with the trailing input CRC in [63:32], at the entry's row,
* the write register takes the same payload word and CRC,
* the entry is written ready, or left empty when the pair is read out at once.

The leading line was written into the line buffer at edge 2 from its port
register, so a pair that is read out at once reads the line at edge 3 like
any leading-later pair. A pair that is made ready issues no line read in its
cycle, because a trailing flit that keeps the slot after the pair's own needs
the line buffer's read port. Its line is read and checked by ``u_crc_buf`` at
its ready readout. The payload and CRC rows are written at edge 3, so the
macros are not read for the pair. The bypass register takes the write
register at edge 4 and stands in for the payload and CRC read registers in
the cycle that follows. Every later step reads the stored word and CRC from
there. The header, the two input CRCs and the readout CRC are compared as for
a leading-later pair, against the trailing copy's stored word and CRC.

The pair is read out at once when all of these hold in its cycle:

* the port is not quiet,
* no ready entry waits,
* the slot after the pair's own is free: the trailing DAT port register holds
  no write data, and no snoop data unless the leading DAT port register holds
  snoop data with the same index.

The pair then leaves on edge 7 in that slot, and it carries the credit of its
own trailing flit, so it takes no credit from the pool. The trailing flit's
own slot is left unused. Trailing snoop data with the index of snoop data in
the leading DAT port register never keeps its slot, because in the next cycle
it is either paired with that leading flit or waits behind it, so a stream of
pairs at zero skew leaves one response per cycle.

Otherwise the pair is made ready. Its trailing credit returns to the pool
when the pair is decided, the leading half is checked on the check-only path
against the bypass register, and a pair that passes leaves as a ready entry.
A pair made ready that fails a check raises its cause, and its entry is freed.
A pair read out at once that fails is not sent, and its credit returns to the
pool when the check is made.

A trailing DAT port register that holds snoop data reads the line buffer at
its own index, except when the leading DAT port register holds snoop data
with the same index. Its read would meet the write of the same row, and the
flit never keeps its slot, so the read port is left to the other readers in
that cycle.

A leading snoop data flit of another TxnID with the pair's index, one cycle
behind a pair that is read out at once, reuses the index before the response
has left, which the interconnect must not do. Its line write meets the pair's
line read on edge 3, so the response is either sent or dropped with the
readout CRC cause, depending on the line buffer's read-during-write
behaviour. The same holds for a leading-later response that is read out at
once. Your checks must accept either outcome.

Ready entries
~~~~~~~~~~~~~

A later arrival from the leading copy is read out at once, in the cycle it is
decided, when all of these hold:

* no ready entry waits,
* the slot is free: on RSP the trailing RSP port register is empty, and on
  DAT the trailing DAT port register holds no write data and no snoop data
  unless the leading DAT port register holds snoop data with the same index
  (see `Same-cycle pairs`_),
* ``pool[c]`` holds more credits than the readouts already in flight will
  take.

Otherwise, for such a leading later arrival, for every trailing later arrival
that waited, and for a same-cycle pair of snoop data that is not read out at
once, the header and the input CRCs are compared on a check-only path of four
cycles. A pair that passes becomes a *ready entry*. A pair that fails raises
its cause and frees its entry.

Ready entries of both channels wait in one list, oldest first, so a DAT entry
at its head also holds back the RSP entries behind it. The oldest entry is
read out in a cycle in which all of these hold:

* the port is not quiet,
* no later arrival or same-cycle pair of snoop data takes the later place in
  that cycle (it has priority, and the ready entry retries in the next
  cycle),
* its slot is free, as defined above, which on DAT also leaves the line
  buffer's read port free,
* ``pool[c]`` holds more credits than the readouts already in flight will
  take.

The readout checks the readout CRC, and the flit is presented 4 cycles after
the readout starts, with a pool credit. Because an entry reaches the list at
least three cycles after its later arrival was decided, its payload row is
always written before it is read, and never through the write bypass.

While a ready entry waits, a pool readout is under way or a later arrival is
on the check-only path, no new RSP or DAT credit is forwarded to the trailing
copy. The trailing flits already in flight drain within one credit loop, so a
free slot comes within that time.

Snoop rate
~~~~~~~~~~

An entry is in use from the first arrival until its response leaves, which is
the skew plus 6 cycles, and its index may be used again from the cycle after
(:doc:`interface`, section Flits), so an index comes back every skew + 7
cycles. The table therefore carries one snoop response per cycle up to a skew
of ``SNOOP_ENTRIES`` - 7 cycles, and ``SNOOP_ENTRIES``/(skew + 7) responses per
cycle above that.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``SNOOP_ENTRIES``
     - One response per cycle up to a skew of
     - Rate at 120 cycles of skew
   * - 32 (chosen)
     - 25 cycles
     - 32/127, about 0.25 per cycle
   * - 64
     - 57 cycles
     - 64/127, about 0.50 per cycle
   * - 128
     - 121 cycles
     - 1 per cycle

The requirements ask for one snoop response per cycle and give no skew for
it. With 32 entries the rate holds to 25 cycles of skew. At 120 cycles of skew
the table carries 32 responses in every 127 cycles: 252 per 1,000 cycles over
a long run, and at most 256 in any window of 1,000 cycles. The block carries
exactly that: the testbench's skew120 run, which uses each index again in the
first cycle that the interface allows, sends its 1,024 responses in bursts of
32, one every 127 cycles. This misses the one-per-cycle rate, and the README
lists it as a miss. `Snoop rate at 128 entries`_ adds a longer reuse by the
interconnect to this estimate.

Outbound port
-------------

The outbound port has one output register set (``O6``, with its valid bit)
per channel, and drives ``out_<ch>_flit`` and ``out_<ch>_flitv`` straight from
them. REQ carries ordered flits only, RSP carries snoop responses only, and
DAT carries ordered write data and snoop data.

A trailing flit that is taken into its port register at edge t owns the
output register of its channel at edge t+5, so it is on the pins six cycles
after it was on the trailing pins. This holds for ordered flits, for snoop
later arrivals that are admitted without waiting, and for RSP pairs. A
leading-later response that is read out at once, and a ready entry, take only
a slot that no trailing flit keeps, and they use a credit from the pool. A
same-cycle pair of snoop data that is read out at once leaves at edge t+6, in
the slot after its own, which no trailing flit keeps, with the credit of its
own trailing flit. Ordered write data
and snoop data therefore never compete for one slot (an assertion in
``lsc_outbound`` holds this), and no flit leaves without an outbound credit.

Fill bus
--------

The fill bus passes ``fill_in`` to ``fill_out`` through two register stages
with no logic between them. Data on ``fill_in`` in cycle 0 is on ``fill_out``
in cycle 2. The first stage is placed near the north edge and the second near
the south edge, and the wires take M6 and M7 over the east logic.

The fill-bus flops have no reset and no clock gate. The bus carries data for
the system cache and the vision accelerator, which keep running while this
pair is reset, and it has no valid signal that could hide a cleared stage.
Fill data therefore passes unchanged during and after ``rst_n`` and in BIST
mode. In scan shift the stages are part of the scan chains and the bus carries
scan data.

Faults
------

The block collects eleven fault causes. Their bit numbers are those of the
fault status register in :doc:`interface`.

* REQ mismatch and DAT mismatch on the ordered path.
* Snoop header mismatch, CRC mismatch between copies, and readout CRC
  mismatch on the snoop path.
* Snoop timeout and table collision.
* Skew watchdog.
* Trailing ahead of leading.
* Protocol error: an opcode that is not listed for its channel, SnpRespData
  byte enables that are not all ones, or a flit while the link acknowledge is
  low or without a credit.
* BIST failure.

Each cause sets its sticky bit in the core whether it is masked or not. The
``fault`` output is a flop, set in the cycle after any unmasked cause and
cleared only by ``rst_n``. For a pair that meets no contention, a failing
snoop check raises ``fault`` in the cycle in which its response would have
been on the outbound pins. A write of one to a status bit over AHB clears the
core's sticky bit through the handshake. If a cause and the clear reach one
bit in the same cycle, the cause wins. ``FAULT_COUNT`` adds up the unmasked
causes that fire, one for each cause bit in each cycle, and saturates at
0xFFFF. It follows the causes by three cycles.

After ``fault`` rises, the outbound port is quiet:

* No flit is sent after the first cycle in which ``fault`` is high.
* Both FIFOs are emptied, and leading flits are no longer written.
* The admission stage drops every snoop candidate and returns its trailing
  credit, so the queues drain at one flit per stream and cycle. Same-cycle
  pairs are dropped too, and write nothing.
* The timeout scan frees every entry that it visits, so the table is empty
  within ``SNOOP_ENTRIES`` + 3 cycles, and the ready list drains one entry per
  cycle without sending it.
* Every later flit from either copy is accepted and dropped, with its credit
  returned, so neither cluster deadlocks.

Snoop responses that were admitted before ``fault`` rose can still raise the
snoop header, CRC between copies and readout CRC causes during the first four
cycles after it. After that only protocol error and BIST failure can be
raised. A masked cause does not quiet the port, but the flit that raised it
is still not sent. A snoop data pair read out at once that is not sent
returns its trailing credit to the pool.

Timers
------

Both timers count *progress ticks* of one copy on one channel, not cycles, so
that outbound back-pressure, which stalls the trailing copy, is never taken
for skew or for a lost response.

For each copy and channel the tick advances:

* once for every flit accepted from that copy on that channel, except a
  credit return flit, and
* once in every cycle in which that copy has held a credit on that channel
  for more than ``CREDIT_TURNAROUND`` (8) cycles without sending a flit on it.

A credit counts as held from the cycle in which it is on ``lcrdv``.

The second kind is a stall tick. Stall ticks come from a counter of
consecutive cycles in which the copy has at least one outstanding credit on the
channel and sends no flit on it. Any accepted flit on the channel, a credit
return included, clears the counter. Credit return flits advance no timer, so
that repeated sleep and wake cycles of a copy never age a pending entry.

Skew watchdog
~~~~~~~~~~~~~

Each ordered channel has a watchdog. It counts the trailing copy's stall ticks
on that channel while the FIFO holds a flit, and clears whenever an entry is
read, the FIFO is empty or the port is quiet. The skew watchdog cause is raised
by the first stall tick that finds the count at or above ``SKEW_LIMIT``, once
per wait. The default of 128 stays above the largest legal count: a trailing
copy that is idle on the channel for the whole 120 cycles of skew gives
120 - 8 = 112 stall ticks.

Snoop timeout
~~~~~~~~~~~~~

Each entry stores the missing copy's tick count on the entry's channel when
its first arrival is admitted. The entry times out when that count has
advanced by more than ``SNOOP_TIMEOUT``. Entries are scanned one per cycle in a
three-stage pipeline, so the timeout cause is raised within
``SNOOP_ENTRIES`` + 3 cycles of the count passing the limit. A scan is dropped
when its entry is written while it is in flight. A timed-out entry is freed
and its response is not sent. Only entries that wait for a partner are timed,
so a same-cycle pair never times out: it leaves its entry empty or writes it
ready, and its write drops a scan of the entry that is in flight.

Pairing wins over the timeout. An entry does not time out while a flit of the
missing copy with the entry's index, on the entry's channel, is in its port
register, its candidate register or its stream's queue when the scan examines
the entry. The scan then leaves the entry to its next visit. A partner that
reaches its port register after that examination finds the entry freed and
becomes a new first arrival. A waiting flit with the entry's index but another
TxnID also holds the timeout off, and raises a collision when it is admitted.

The default of 256 is twice the FIFO depth. Between the two copies' responses
for one TxnID, the missing copy sends at most the flits that the other copy
sent ahead of it on that channel, which the skew FIFO bounds to 128 write
flits, and it gives no stall ticks while its credits turn around in time.

BIST
----

The BIST controller stands at the west edge and runs March C- on all 22
macros at once at 1.06 GHz. Its elements are: up w0, up r0 w1, up r1 w0, down
r0 w1, down r1 w0, up r0. That is 10 operations per address (10N), one
operation per cycle, over 128 addresses.

The controller broadcasts the operation, the address and the data background
to every collar. Each collar registers the broadcast and a local copy of
``bist_mode`` once, drives its macro through its own mux, compares the read
data one cycle after the read, and keeps one sticky fail bit. A collar ignores
broadcast addresses at or beyond its own depth, so a 64-deep macro sits idle
during the upper half of every element instead of seeing each row twice.
Collars clear their fail bits at the start of a run and while ``rst_n`` is
asserted.

A run takes 10 x 128 = 1,280 operation cycles, and the controller waits 8 more
cycles for the last compare before it raises ``bist_done``. The bist run of
the testbench measured 1,288 cycles from the rising edge of ``bist_start``
to ``bist_done``, well inside the requirement of 2,000 cycles.

Change ``bist_mode`` only while ``rst_n`` is asserted. While it is high, no
copy link is acknowledged and no outbound link is requested, so BIST never
meets functional traffic on a macro. To return to functional operation, assert
``rst_n``, lower ``bist_mode`` and release ``rst_n``.

A run starts on a rising edge of ``bist_start`` while ``bist_mode`` is high.
A ``bist_start`` that is high when ``rst_n`` is released counts as a rising
edge. A rising edge during a run starts the run again from the beginning.
Lowering ``bist_mode`` stops a run. ``bist_done`` and ``bist_fail`` are flops,
and they hold their values until the next run starts or ``rst_n``. A run that
finds a failing macro also raises the BIST failure cause when it is done. A
run leaves the macros' contents undefined.

The collar adds one 2:1 mux on address, write data, mask and enables of its
macro. Read data goes straight from the macro pins to the first functional
flop with no added gate.

Buffers and inverters on these paths do not count as added gates, because
they add no logic: synthesis places an inverter ahead of some flops, since the
kit's flops have only an inverted output, and the layout flow adds buffers
and inverter pairs for slew, load and hold. Any other cell breaks the rule,
including a collar mux that synthesis has merged into the logic in front of
it, because the BIST select then passes more than one gate to reach the macro.

Macro accesses and power
------------------------

The 22 macros take a large part of the block's power, so each one is enabled
only for an access whose data the logic keeps or uses. The table gives every
access that the design makes.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Macro
     - Written
     - Read
   * - REQ and DAT skew FIFO
     - Once for each ordered flit of the leading copy, in all macros of the
       FIFO together
     - Once for each trailing ordered flit that pops the head, in all macros
       of the FIFO together
   * - Snoop payload
     - Once for each first arrival on RSP or DAT. A same-cycle RSP pair
       writes nothing
     - Once for each later arrival that is decided against its entry, and
       once for each ready entry that is read out. A same-cycle pair takes
       its word from the write register instead
   * - Snoop CRC
     - Once for each first arrival of snoop data, into its half by the write
       mask
     - Once for each later snoop DAT arrival that is decided against an
       entry whose first arrival is snoop data too, and once for each ready
       snoop data entry that is read out
   * - Line buffer
     - By every leading snoop DAT flit that its port register takes while
       the block is not quiet, in all eight macros together (exception 1)
     - By a trailing snoop DAT port register while the block is not quiet
       (exception 2), by a leading-later arrival or a same-cycle pair that is
       read out at once, and by a ready readout, in all eight macros together

No macro is read or written in these states:

* in reset, at every clock edge after one at which ``rst_n`` was asserted,
* while the block is quiet after a fault. A FIFO or table read launched in
  the last cycle before the fault completes in the first quiet cycle,
* while nothing is pending, that is with no flit in a port register, queue,
  skew FIFO, table entry or pipeline stage, and no BIST run.

In BIST mode the controller alone drives the macros. A run writes and reads
every row of each macro five times (March C-), which is 640 writes and 640
reads on a 128-deep macro and 320 of each on a 64-deep one. Nothing is
accessed between runs.

The design keeps two exceptions to this rule:

#. A leading snoop DAT flit writes its line from its port register, before
   the table has decided on it, because the line must be in the buffer at
   edge 2 of the edge table. A flit that collides therefore writes a line
   that is never read, eight macro writes each.
#. A trailing snoop DAT port register reads its line at once, because a
   trailing-later response needs the line at edge 2 to leave within 6
   cycles. When the trailing copy came first, that read finds no line and
   the line is read again when the leading copy arrives or as a ready
   readout. Each such flit costs eight macro reads. In the snoop_cases run
   of the testbench the line buffer was read 707 times for 526 snoop data
   responses and 531 trailing flits.

The read of exception 2 could be limited to trailing-later flits by looking
up the entry's state at the trailing port register. That lookup already
decides the entry's next state late in the cycle, and the line buffer's
read enable would need it in front of the collar mux and the route to the
south edge, which does not fit in the slow corner's cycle. The run record of
the functional ECO of release 1.2 gives the paths.

The kit's typical views give each macro's energy per clock edge on its clock
pins and a small energy per toggle of its enable pins, whether or not it
reads or writes. The power figure of sign-off therefore does not change with
these accesses, and their cost in a real register file, which spends its read
and write energy per access, cannot be given from the views.

Scan and clock gating
---------------------

Every flop is scanned except the two reset synchronizer flops. The top has
40 scan inputs and outputs, so it has 40 chains, each within one clock domain.
Chain 39 holds the 224 ``hclk`` flops and is timed on ``hclk``, and chains 0
to 38 share the ``clk`` flops in bands from north to south. Each ``lsc_crc``
has its own chain of 32 flops, which the top stitches into one of its ``clk``
chains between lockup latches. A chain also passes a lockup latch wherever it
moves from one clock branch to another (a clock gate's output or the free
tree). No chain ends on the first stage of a synchronizer. ``scan_out`` is
tied to zero in the RTL and driven after scan insertion.

The requirements limit a chain to 500 flops. The port list of the RTL freeze
had 32 scan ports, and the floorplan check on the placed top failed with 31
``clk`` chains of 539 to 541 flops, because the scan flops need 34 chains of
500. The scan ports were therefore widened to 40 after the freeze. In the
placed top of run top-scan40 the 39 ``clk`` chains held 423 to 436 flops and
the ``hclk`` chain 224, with 16,975 flops and 1,227 lockup latches on the
chains. In the released layout (release 1.5, run eco3-1) they hold 403 to 404
flops and 224, with 15,951 flops and 1,281 lockup latches. The ``clk`` chains
can take 19,500 flops, which also holds the 17,639 ``clk`` flops that run
top-02 counted at 64 snoop entries.

Clock gates are integrated clock-gating cells behind the wrapper
``lsc_icg``. Their test enable is ``test_mode`` or ``scan_en``, so every gate
is open during shift. Gates are used on the wide data registers that hold
still most cycles (port register data, the trailing pipeline, the snoop
readout and line registers, the outbound registers), with the stage's valid
bit as the enable.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.8:1 with the long edges north and south. It
was sized from the first synthesis at 32 entries for 50% utilization of the
cells after scan and the macros, and the core is 259.5 x 144.2 um (37,418 um2).
The first placements measured 50.1% after scan (run top-03).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 12 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 3,371 um2
   * - 10 x ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 2,341 um2
   * - 3 x ``lsc_crc`` (54.0 x 25.9 um)
     - 4,199 um2
   * - Top standard cells after scan, 46,882 cells before scan (50.1% of the
       core less the macros)
     - about 8,840 um2
   * - Total
     - about 18,750 um2

The plan's estimate of 8,000 um2 of standard cells (48,000 cells with 12,000
scan flops at 4,400 um2) gave a core of about 222 x 123 um. The first
synthesis and the 16,899 scan flops grew it to the outline above.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Group
     - Edge
     - Pins
   * - Leading copy
     - North, west 60%
     - 824
   * - Trailing copy
     - South, west 60%
     - 824
   * - Outbound CHI
     - East
     - 824
   * - Fill bus
     - ``fill_in`` north and ``fill_out`` south, east 40%
     - 288 each
   * - AHB-Lite, fault, test, BIST, clocks and resets
     - West
     - 177

The copies enter on opposite edges because the two clusters sit on opposite
sides of the block for common-cause separation. On the 259.5 um edge, a copy
port puts 824 pins on 156 um, one pin every 0.19 um, which is nearly four M5
tracks (0.048 um pitch). The north and south pins are therefore placed on M5.
The east edge puts 824 pins on 144 um, one every 0.175 um or more than three
M4 tracks, and its pins are placed on M4.

Macro placement
~~~~~~~~~~~~~~~

Each macro has all its signal pins on one long edge, on M4. The macros stand
in mirrored pairs whose pin edges face a shared channel of 9.18 um. The
read-data flops, the collars and the local compare stand in the channel, next
to the pins they serve. A pair of 64-deep macros has 416 signal pins on a
28 um edge. Its 128 read-data flops and about 160 collar muxes take about
55 um2, less than half of what the channel's 7.02 um of rows hold at their
density cap of 70%, so the rest of the channel stays free for the routes to
the pins.

Over an SRAM only M1 to M4 are closed, and M5 and M7 run north to south, so
M6 is the only layer that crosses an SRAM from east to west. The east-west
traffic of the block runs from the FIFO columns and the snoop table to the
outbound port on the east edge, so no SRAM stands in its way:

* The ordered-path macros stand in three columns of two pairs in the centre,
  between the leading port registers (north strip) and the trailing port
  registers (south strip).
* A strip at the west holds ``u_crc_lead`` (facing north), ``u_crc_trail``
  (facing south) and, between them, the AHB block, the BIST controller and
  the fault collector. No macro column shares an x with these two blocks,
  because together they would close every layer but M6 to east-west routing.
* The band east of the ordered columns, between the heights of the FIFO
  macros, holds no SRAM. The outbound registers, the output arbitration and
  the snoop logic stand there, and the fill bus crosses it on M6 and M7.
* The line buffer stands in one row of four pairs along the south edge,
  between the fill-bus fence and the band, ending at a 5.4 um lane for the
  outbound pins. Its read data runs north across the band to ``u_crc_buf``
  on M5 and M7, across the east-west traffic instead of along it.
* ``u_crc_buf`` stands in the north-east corner facing south, towards the
  line buffer, with the payload and CRC pair beside it.
* Columns, and the pairs of a row, stand 2.16 um apart, the width of two
  row halos, so that no row of cells lies in a gap that holds no pins. A
  cell there would reach anything east or west of it only on M6 over an
  SRAM.

In the first layouts the line buffer and the table pair stood in three more
columns east of the ordered path, and the routed top missed the slew limit on
nets that had to cross them. With the band clear, global routing leaves 1.5%
of the die over 100% against 5.7%, and the routed top meets the slew limit at
every corner (run records top_09 and top_11).

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry power only. ``lsc_crc`` routes
signals on M1 to M5 and brings its supplies out on M6.

The grid has M1 and M2 rails, M5 straps, M6 and M7 straps, and an M8 and M9
mesh. M5 is vertical, and it is the only grid layer that crosses the macros'
horizontal M4 supply pins, so every macro has at least two VDD and two VSS M5
straps over it.

Static IR drop is limited to 3% per rail. Because the drops of the two levels
add, the limit is shared as 2.5% at the top and 0.5% inside ``lsc_crc``. With
2 mW assumed for every macro, the 22 macros draw 44 mW, about 70 mA at
0.63 V, and about 4 W/mm2 over the macro columns.

Feed points are modelled as the SoC grid's footprints on the M9 straps. Each
feed point serves the area around it, and for a fixed mesh the drop grows with
the current per point, which grows with the square of the pitch. At a pitch of
30 um over the macro columns one point serves 900 um2, which at 4 W/mm2 and
0.63 V is about 5.7 mA. The 2.5% share allows 15.8 mV per rail, so the path
from each feed point to the farthest macro supply pin it serves must stay
below about 2.8 ohm for a lumped load. Doubling the pitch to 60 um would
cut that to about 0.7 ohm, because it quadruples the current per point. The
feed points are therefore placed about 30 um apart over the whole core, which
also covers the macro rows. Inside ``lsc_crc`` the sign-off IR check measured
0.22% on VDD and 0.21% on VSS, and at the top 2.12% on VDD and 1.83% on VSS
(run make-signoff-4).

Derivative with 128 snoop entries
---------------------------------

``hacksaw_lsc_128`` is the released function with ``SNOOP_ENTRIES`` set
to 128, laid out in its own outline, with a sign-off configuration of its own
(``signoff/hacksaw_lsc_128.toml``). Its source is ``rtl/`` with the two
functional ECOs of the released block applied, ``eco/snoop_access.patch``
(release 1.2) and then ``eco/port_faults.patch`` (release 1.4), and the
package's ``SNOOP_ENTRIES`` set to 128, which ``make d128-src`` writes to
``build/d128/src``. Its flow is ``flow/hacksaw_lsc_128/``. The released block
of 32 entries, its frozen top and its ECOs stay exactly as they are. Every
rule of this specification holds for the derivative, except where this
section gives its own figure.

The figures in this section come from two runs of the derivative: its first
synthesis (run d128-synth-1, with the script and settings of the released
top's sign-off synthesis) and its trial floorplan and placement (run
d128-place-1). The testbench runs at 128 entries, the derivative's floorplan
and scan checks and its sign-off are not part of these runs, and the README's
targets table gives their results.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Released block
     - Derivative
   * - ``SNOOP_ENTRIES`` and table index
     - 32, TxnID[4:0]
     - 128, TxnID[6:0]
   * - Snoop payload, snoop CRC and the eight line buffer macros
     - ``fakeregfile_64x64``, top address bit held at zero
     - ``fakeregfile_128x64``, every row used
   * - BIST
     - 128 addresses, the 64-deep collars idle in the upper half
     - 128 rows tested in every macro, 640 writes and 640 reads each. The
       run length of 10 x 128 operations and 8 cycles does not change
   * - Outline
     - Die 261.684 x 146.34 um
     - Die 270.486 x 151.2 um (see `Outline of the derivative`_)
   * - Abstract and pins
     - Released abstract
     - New abstract. Pins stay on their edges and layers, at new
       coordinates (:doc:`integration`, section Derivative with 128 snoop
       entries)

Everything else stays as released:

* the top module ``hacksaw_lsc``, its ports, port prefixes and port budgets,
* the clocks ``clk`` and ``hclk``, the shift clock, and the modes ``func``,
  ``shift`` and ``bist``,
* the AHB register map and the 40 scan chains,
* the edge tables of both paths, and so both latencies (ordered at most 6
  cycles, snoop at most 7),
* ``lsc_crc``, placed three times with the same signed-off views,
* the floorplan's arrangement by data flow, the power grid and the feed
  pitch of 30 um (see `Floorplan of the derivative`_).

Snoop rate at 128 entries
~~~~~~~~~~~~~~~~~~~~~~~~~

An index is busy from the first arrival until its checked response leaves,
which is the skew plus 6 cycles. The interconnect can use it again only once
it has received that response and the leading cluster has answered the next
snoop to that index, L cycles later. A table of E entries therefore carries
E/(skew + 6 + L) responses per cycle, and never more than one. The earliest
reuse that :doc:`interface` allows is L = 1, which gives the estimate of
`Snoop rate`_.

.. list-table:: Responses per cycle at 120 cycles of skew
   :header-rows: 1
   :widths: 20 40 40

   * - L
     - 32 entries
     - 128 entries
   * - 2
     - 32/128, 0.25
     - 128/128, 1.0
   * - 6
     - 32/132, 0.24
     - 128/132, 0.97
   * - 14
     - 32/140, 0.23
     - 128/140, 0.91

At 120 cycles of skew, 128 entries carry one response per cycle only if the
SoC's loop L is at most 2 cycles. Use the formula with your own L.

The testbench uses each index again in the first legal cycle, or when its
stream of sequential TxnIDs comes back to the index, if that is later. At 128
entries and one response per cycle each index comes back 128 cycles later, 2
cycles after its checked response has left (L = 2). The released table
carries 32 responses in every 127 cycles at 120 cycles of skew (run skew120,
see `Snoop rate`_). For the derivative's rates on RSP (run skew120) and on
snoop data (run skew120_dat), see the README's targets table.

The snoop timeout counts progress ticks of the missing copy, not cycles, so
the table size does not enter it directly. The scan visits each entry once
every 128 cycles, so a timeout is raised within 131 cycles of the count
passing the limit, against 35 cycles at 32 entries. The default
``SNOOP_TIMEOUT`` of 256 stays. The argument for it in `Snoop timeout`_
counts the write flits that the skew FIFO bounds to 128. The other copy can
also be ahead by its snoop responses in other entries of the same channel,
at most ``SNOOP_ENTRIES`` - 1 of them. At 128 entries that is at most 255
flits on DAT, just within the limit, and 127 on RSP. No testbench run or
model has driven that case at 128 entries.

First synthesis
~~~~~~~~~~~~~~~

Cells are counted at the top as synthesis reports them, with the 22 SRAMs and
the three ``lsc_crc`` instances among them, and the area includes the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released top (run make-signoff-8)
     - Derivative (run d128-synth-1)
   * - Cells at the top
     - 38,752
     - 47,546
   * - Standard cells at the top
     - 38,727
     - 47,521
   * - Registers
     - 15,855
     - 18,745
   * - Area
     - 12,300.1 um2
     - 14,306.8 um2
   * - ``lsc_crc``, each of three
     - 2,522 cells, 32 registers, 389.8 um2
     - unchanged, same signed-off views
   * - Standard cells over all levels
     - 38,727 + 3 x 2,522 = 46,293
     - 47,521 + 3 x 2,522 = 55,087

The 96 added entries cost 2,890 registers, about 30 per entry. The 128-entry
row of `Levels and size`_ comes from the first synthesis of the RTL freeze
under that run's settings, and is not comparable with these figures.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Run d128-place-1 swapped 18,743 flops to scan flops. The two reset
synchronizer flops are not scanned, as on the released top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released top (release 1.5, run eco3-1)
     - Derivative (release 1.5, run d128-new-8)
   * - Flops on ``clk`` chains, the CRC blocks' 96 included
     - 15,727
     - 18,617
   * - Flops on the ``hclk`` chain
     - 224
     - 224
   * - Flops on each of the 39 ``clk`` chains
     - 403 to 404
     - 457 to 498
   * - Chains
     - 40
     - 40

The ``clk`` chains can take 19,500 flops at the limit of 500, so the
derivative needs neither more scan ports nor fewer flops per entry.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of `Outline`_: 1.8:1 with the long edges north
and south, sized for 50% utilization of the cells after scan and the macros
(run d128-place-1).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 22 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 6,180 um2
   * - 3 x ``lsc_crc`` (54.0 x 25.9 um)
     - 4,199 um2
   * - Top standard cells after scan (8,253 um2 before scan)
     - 9,619 um2
   * - Total
     - 19,998 um2
   * - Core for 50%
     - 39,996 um2
   * - Core, 4,969 sites of 0.054 um by 552 rows of 0.27 um (1.800:1)
     - 268.326 x 149.04 um, 39,991 um2, 50.0%
   * - Die, with 1.08 um on each side for the pins
     - 270.486 x 151.2 um, 40,897 um2

The die is well below the ceiling of 46,300 um2 that the derivative's sign-off
holds (goal die_area_um2), and below the plan's estimate of about 44,300 um2,
which came from an older cell count. The plan's wording sizes the core on the
cells before scan, which would give 37,264 um2, but the released core of
37,418 um2 was sized on the cells after scan, and the derivative follows the
released rule.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/hacksaw_lsc_128/`` places the macros as `Macro placement`_ describes
for the released top:

* The twelve FIFO macros stand in three columns of two mirrored pairs in the
  middle, between the north and south port strips, at the same x positions
  as on the released top.
* ``u_crc_lead`` (facing north) and ``u_crc_trail`` (facing south) stand in
  the west strip, at the core's west edge, with the AHB block, the BIST
  controller and the fault collector between them. Two gaps of 2.16 um lie
  between each block and the first FIFO column, where the released top has
  one: the nets between the port strips and the west strip pass round the
  blocks' east corners there.
* The eight line buffer macros stand in one row of four pairs along the south
  edge, ending at the lane for the outbound pins.
* ``u_crc_buf`` stands in the north-east corner facing south, with the
  payload and CRC pair west of it.
* The band east of the columns holds no SRAM. The outbound registers stand
  there, under the fill bus.

The line buffer and table macros are 33.6 um tall instead of 28.0 um. In
run d128-place-1 the top of the line buffer row is 80.9 um below the pin edge
of ``u_crc_buf``.

Every pin group stays on its edge and layers (:doc:`integration`, section
Placement). The power grid is the released one: M5 straps over every macro,
M6 and M7 straps, and the M8 and M9 mesh at a pitch of 10 um. Every macro is
still taken at 2 mW, and the 128x64 parts are larger than the 64x64 parts
they replace, so the power density over the macro rows does not grow and the
feed points stay 30 um apart. On the new outline that gives 45 VDD and 40 VSS
footprints, which ``make d128-feeds`` writes for the derivative's sign-off.
The placement fences of the flow may still change. For the IR drop and the
timing of the derivative, see the README's targets table.

Verification
------------

The reference model and the self-checking testbench at the top are written
from this specification, and drive the block only through its pins. The
SRAM simulation models count each macro's reads and writes at its pins and
can hold one cell stuck at one, and the testbench checks those counts against
`Macro accesses and power`_ in every run. The snoop
table also has a unit testbench, and the snoop protocol is model-checked with
two Murphi models (``make model``, see :doc:`models`). :doc:`testplan` lists
the runs and what each covers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run
     - Result
   * - REQ, DAT and RSP flits per 1,000 cycles at 20 cycles of skew
     - workload
     - 1,000, 1,000, 1,000
   * - REQ and DAT flits per 1,000 cycles at 120 cycles of skew
     - skew120
     - 1,000, 1,000
   * - Snoop responses per 1,000 cycles at 120 cycles of skew
     - skew120
     - 257 over the span from the first to the last response, which ends
       on a full burst; 32 in every 127 cycles, 252 over a long run (a miss
       of one per cycle)
   * - Worst ordered and snoop latency
     - latency
     - 6 and 7 cycles
   * - ``bist_start`` to ``bist_done``
     - bist
     - 1,288 cycles

All twelve runs of the top testbench pass on the RTL with 32 entries in
Verilator 5.046. The rates are counted over the window from the first to the
last flit out. The readout CRC mismatch cause cannot be raised from the pins
of a good design, so the readout_crc run raises it with a stuck cell in a
line buffer macro. The bist run raises the BIST failure cause with a stuck
cell in every macro, and then in one.

The snoop unit testbench passes all 37 of its runs at 32, 64 and 128 entries,
and its self-test run (inject) rejects a wrong expectation as it must at
each size. The run crc_pair flips one bit of a same-cycle pair's line in the
line read register and sees the readout CRC cause, and pair_bypass_bad
corrupts the write register and sees the snoop header cause. The latency run
shows a same-cycle pair of snoop data out 7 cycles after the later copy, and
an RSP pair out after 6.

Known limitations
-----------------

These points miss the requirements or the plan, and each stands as a listed
miss until it is mended:

* The table carries 32 snoop responses in every 127 cycles (252 per 1,000
  cycles) at 120 cycles of skew, against one per cycle.
  `Derivative with 128 snoop entries`_ gives the rate at 128 entries.
* The kit's abstract of ``fakeregfile_128x64`` and ``fakeregfile_64x64``
  starts its M4 supply stripes 24 nm from the signal pins, which no route to
  those pins can pass. The layout reads a copy whose stripes end 148 nm from
  the macro's edges (``flow/hacksaw_lsc/sram_lef.tcl``). A real macro's
  abstract must leave such access to its pins.
