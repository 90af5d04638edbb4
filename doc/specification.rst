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
     - Port registers, opcode decode, link activation and credit return for
       each copy.
   * - Ordered path
     - Skew FIFOs for REQ and write data, the trailing pipeline, the full
       compare and the skew watchdog.
   * - Snoop path
     - Admission stage, snoop queues, the alignment table with its timeouts,
       the line buffer and the readout.
   * - CRC engines
     - Three instances of ``lsc_crc``: one per input line (``u_crc_lead``,
       ``u_crc_trail``) and one on the buffered leading line as it is read out
       (``u_crc_buf``).
   * - Outbound port
     - Output registers, slot ownership, the outbound credit pools and the
       forwarding of credits to the trailing copy.
   * - Fill bus
     - Two register stages for the system cache's 288-bit fill bus.
   * - Faults and registers
     - Sticky fault causes, the registered ``fault`` output and the AHB-Lite
       register block on ``hclk``.
   * - BIST
     - A March C- controller and one collar on every macro.

Levels and size
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 45 20 15

   * - Level
     - Contents
     - Own cells (estimate)
     - Instances
   * - ``hacksaw_lsc`` (top)
     - All units except the CRC trees, and the 22 SRAM macros
     - 33,000
     - 1
   * - ``lsc_crc`` (hardened)
     - One CRC-32 tree over 512 bits with a registered result
     - 5,000
     - 3

The three CRC trees are the only wire-bound logic in the block. Each is
closed once as ``lsc_crc`` with its 512 inputs along one long edge, and placed
three times beside its data source. Everything else is flat at the top, so the
compare paths keep their full-cycle budgets. The CRC-32 generator matrix over
512 bits has 7,989 ones, which is about 8,000 two-input XORs before sharing.
The 5,000-cell estimate is corrected by the first synthesis of ``lsc_crc``.

The planned total is 33,000 + 3 x 5,000 = 48,000 cells. No synthesis has been
run for this document, so every cell and area figure here is an estimate.

Snoop table size
~~~~~~~~~~~~~~~~

The sizing parameter is ``SNOOP_ENTRIES``. The requirements accept 32 to 128
entries, and the table index is TxnID[log2(``SNOOP_ENTRIES``)-1:0], so you can
use 32, 64 or 128. Its value is set at first synthesis: synthesis counts the
cells at every level, and the value that comes nearest 48,000 cells over all
levels is chosen. The table macros follow it in depth, and it sets the snoop
rate (see `Snoop rate`_).

Memories
~~~~~~~~

Every macro is a two-port register file behind the wrapper ``lsc_ram_128x64``
or ``lsc_ram_64x64`` and the collar ``lsc_mem_collar``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 35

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
     - table depth x 64
     - First arrival's RSP flit or DAT header
   * - Snoop CRC
     - 1
     - table depth x 64
     - Leading and trailing input CRCs, one per half, by write mask
   * - Line buffer
     - 8
     - table depth x 64
     - Leading copy's 512-bit line

With 32 or 64 entries the table macros are 64x64 parts (at 32 entries the top
address bit is held at zero). With 128 entries they are 128x64 parts.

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
handshake. All crossings are inside the AHB register block.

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
     - No new credit is granted. The copy returns each unused credit as a
       credit return flit and may still send flits with credits it holds. The
       block drops the acknowledge when the copy's outstanding credits on all
       three channels have reached zero.

Flits are accepted while the acknowledge is high. A flit that arrives while
the acknowledge is low is a protocol error and is dropped. A fault does not
change the link state.

On the outbound link the block drives ``out_linkactivereq`` and the receiver
drives ``out_linkactiveack``. The block raises the request once its reset has
ended, the control word has arrived and ``bist_mode`` is low, and keeps it
high until ``rst_n``. Outbound credits are counted only while request and
acknowledge are both high, and flits are sent only then.

Credits
-------

The block counts, per copy and per channel, the credits it has granted that
no flit has returned yet (outstanding credits). CHI allows at most 15
outstanding credits per channel, and no rule below ever grants a 16th.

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

A leading DAT credit can also carry snoop data. Snoop data goes to the table,
never to the FIFO, and frees its credit when it is admitted.

An RSP credit is granted to the leading copy while the link is in RUN, fewer
than 15 credits are outstanding, and the leading RSP queue has a free entry
for every outstanding credit and for the new one.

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
* on RSP and DAT, no ready snoop entry waits for a slot.

``reserve[c]`` is 0 for REQ and 1 for RSP and DAT. One credit on each snoop
channel therefore always stays in the block for ready entries, so a trailing
copy that has spent every credit on snoop first arrivals can never starve the
entries that would drain them.

Each outbound credit is forwarded at most once. A trailing flit carries the
credit that was forwarded for it and spends it when it leaves on the outbound
port in its own slot (see `Outbound port`_). Every trailing flit that does not
leave in its own slot returns its credit to ``pool[c]``. These are:

* credit return flits, at the port register,
* flits with a protocol error, at the port register,
* flits dropped as trailing-ahead, after a mismatch, or after a fault,
* snoop first arrivals, when they enter the table,
* snoop later arrivals that waited in a queue, when they enter the table.

A ready snoop entry takes one credit from ``pool[c]`` when it leaves.

The block asserts the following invariant on every channel: no flit leaves
without an outbound credit, and the trailing copy's outstanding credits plus
the trailing flits in flight that hold a credit plus ``pool[c]`` never exceed
the outbound credits received and not yet used. Because of it, the trailing
pipeline never stalls once it has accepted a flit.

Outbound credit loop
~~~~~~~~~~~~~~~~~~~~

The table below follows one outbound credit around its loop at the smallest
latencies: a trailing copy that drives its flit two cycles after the credit is
on its pins, and a receiver that returns the credit two cycles after the flit
is on its pins.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - Credit on ``out_<ch>_lcrdv``, taken into the block at the end of the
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
channel. With the reserve, the receiver must grant at least 13 credits per
channel, and one more for every cycle that the trailing copy or the receiver
adds to the latencies above.

Credits after a fault
~~~~~~~~~~~~~~~~~~~~~

After a fault the outbound port is quiet, and every accepted flit is dropped.
Credits keep flowing: leading credits are granted again as the dropped flits
free them, and trailing flits return their outbound credits to the pool, so
neither copy deadlocks.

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
trailing flit for the cycle in which ``M5`` is formed.

Pairing rule
~~~~~~~~~~~~

The trailing flit taken into ``T1`` at edge t is paired with the oldest
leading flit on the same channel that was taken into ``L1`` at edge t or
earlier and has not been paired yet. At zero skew the two arrive in the same
cycle and pair normally. If there is no such leading flit, the trailing copy
is ahead, which it never is on the ordered channels. The trailing flit is then
dropped and the trailing-ahead cause is raised.

A pair that differs raises the REQ or DAT mismatch cause. Both flits are
consumed, and neither is sent.

Snoop path
----------

Every SnpResp on RSP and every SnpRespData on DAT goes to the snoop alignment
table. The table has ``SNOOP_ENTRIES`` entries and is indexed by
TxnID[log2(``SNOOP_ENTRIES``)-1:0]. Each entry keeps in flops its state
(empty, leading first, trailing first, ready), its channel, the upper TxnID
bits and the missing copy's tick count at the first arrival (see `Timers`_).
Its payload is in two macros of the table's depth: the first arrival's RSP flit
or DAT header in one, and both input CRCs in the other. Snoop data byte
enables are checked to be all ones at the port register, so they are not
stored. The leading copy's line is buffered in eight more macros.

Checks
~~~~~~

A pair is checked three ways:

* the RSP flits, or the DAT headers, are equal,
* the leading input CRC equals the trailing input CRC,
* the readout CRC of the buffered leading line equals the leading input CRC.

Each check that fails raises its own cause (snoop header, CRC between copies,
readout CRC), and the response is not sent. The flit that leaves on RSP is the
RSP flit that both copies sent. On DAT it is the leading copy's buffered line
with the header that both copies sent and all byte enables set.

An arrival whose entry is not empty pairs with it only if the entry holds the
other copy's first arrival on the same channel with the same upper TxnID bits.
A different channel counts as a header mismatch. Any other arrival at a
non-empty entry (other upper bits, or the entry already holds this copy's
flit) is a table collision. The colliding flit is dropped and the entry keeps
its first arrival.

Admission stage and queues
~~~~~~~~~~~~~~~~~~~~~~~~~~

There are four snoop streams: leading RSP, leading snoop DAT, trailing RSP and
trailing snoop DAT. Between the port registers and the table, an admission
stage lets at most one first arrival and one later arrival into the table
pipeline in each cycle, so every table macro sees at most one write and one
read per cycle.

* Leading snoop DAT is admitted in the cycle after its port register, every
  time. It carries the 512-bit line, which goes into the line buffer or the
  bypass register and is never queued.
* The other three streams each have a 16-entry queue, one more than the
  credits that can be outstanding on them. The trailing snoop DAT queue keeps
  only the header and the input CRC, because the trailing line is checked
  only through its CRC.
* When both copies' flits for one TxnID are among the candidates of a cycle,
  they form a same-cycle pair at once. The pair takes the later-arrival place.
* The order in which waiting flits are admitted is free, and a wait in a queue
  is contention.

A trailing later arrival that is admitted in the cycle after its port register
keeps its outbound slot. One that waited gives up its slot. Its entry becomes
ready, its credit returns to the pool, and it leaves in a free slot.

Edge table
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 31 31 30

   * - Edge
     - Trailing copy later
     - Both copies in one cycle
     - Leading copy later
   * - 1
     - ``P1`` port register, pairing decision from the entry's flops
     - ``P1`` of both, TxnIDs compared, pair made at once
     - ``P1``, pairing decision
   * - 2
     - Admitted. Trailing input CRC registered in ``u_crc_trail``. Payload
       and line buffer read
     - Admitted. Both input CRCs registered
     - Admitted. Leading input CRC registered. Line written into the buffer,
       entry made ready
   * - 3
     - ``R3`` payload and line at the macro pins
     - Leading line in bypass register ``B3``
     - Line buffer read
   * - 4
     - Readout CRC registered in ``u_crc_buf``. Header and input CRCs
       compared
     - Readout CRC registered. Header and input CRCs compared
     - ``R4`` line at the macro pins
   * - 5
     - Readout CRC compared with the leading input CRC
     - Readout CRC compared
     - Readout CRC registered
   * - 6
     - ``O6`` outbound register
     - ``O6`` outbound register
     - Readout CRC compared
   * - 7
     -
     -
     - ``O7`` outbound register

Each ``lsc_crc`` takes its 512 inputs straight from top-level flops and
registers only its result, so a CRC costs one cycle. When both copies'
responses for one TxnID arrive in consecutive cycles, the second reads the
payload and the CRC from a bypass of the write pipeline instead of the macro.

A checked response leaves at most 7 cycles after the later copy's flit is on
its pins, and 6 cycles when the trailing copy is later and admitted at once,
provided there is no contention.

Ready entries
~~~~~~~~~~~~~

A ready entry (leading copy later, or a trailing flit that waited) is read out
oldest first. It is read when the line buffer's read port is free and a slot
is free at its output edge, and retries otherwise. While a ready entry waits,
no new RSP or DAT credit is forwarded to the trailing copy, so a free slot
reaches the outbound register within one credit loop.

Snoop rate
~~~~~~~~~~

An entry is in use from the first arrival until its response leaves, which is
the skew plus about six cycles. The table therefore sustains one snoop
response per cycle up to a skew of ``SNOOP_ENTRIES`` - 6 cycles, and
``SNOOP_ENTRIES``/(skew + 6) responses per cycle above that.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``SNOOP_ENTRIES``
     - One response per cycle up to a skew of
     - Rate at 120 cycles of skew
   * - 32
     - 26 cycles
     - 0.25 per cycle
   * - 64
     - 58 cycles
     - 0.51 per cycle
   * - 128
     - 122 cycles
     - 1 per cycle

The requirements give no skew for the snoop rate. The value chosen at first
synthesis decides how far one response per cycle holds, and the README lists
the rate at 120 cycles of skew as a miss if it is below one per cycle.

Outbound port
-------------

The outbound port has one output register set (``O6``, with its valid bit)
per channel, and drives ``out_<ch>_flit`` and ``out_<ch>_flitv`` straight from
them. REQ carries ordered flits only, RSP carries snoop responses only, and
DAT carries ordered write data and snoop data.

A trailing flit that is taken into its port register at edge t owns the
output register of its channel at edge t+5, so it is on the pins six cycles
after it was on the trailing pins. This holds for ordered flits and for snoop
later arrivals that are admitted without waiting. A ready snoop entry can take
only a slot that no trailing flit owns, and it uses a credit from the pool.
Ordered write data and snoop data therefore never compete for one slot, and no
flit leaves without an outbound credit.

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
  low.
* BIST failure.

Each cause sets its sticky bit in the core whether it is masked or not. The
``fault`` output is a flop, set by any unmasked cause and cleared only by
``rst_n``. A write of one to a status bit over AHB clears the core's sticky
bit through the handshake, and if a cause and a clear reach one bit in the same
cycle, the cause wins. The fault count counts the cycles in which at least one
unmasked cause fires, and saturates.

After ``fault`` rises, the outbound port goes quiet. The FIFOs and the table
are emptied, and every later flit from either copy is accepted and dropped,
with its credit freed, so neither cluster deadlocks. A masked cause does not
quiet the port, but the flit that raised it is still not sent.

Timers
------

Both timers count *progress ticks* of one copy on one channel, not cycles, so
that outbound back-pressure, which stalls the trailing copy, is never taken
for skew or for a lost response.

For each copy and channel the tick advances:

* once for every flit received from that copy on that channel, and
* once in every cycle in which that copy has held a credit on that channel
  for more than ``CREDIT_TURNAROUND`` (8) cycles without sending a flit on it.

The second kind is a stall tick. Stall ticks come from a counter of
consecutive cycles in which the copy has at least one outstanding credit on the
channel and sends no flit on it. Any flit on the channel clears the counter.

Skew watchdog
~~~~~~~~~~~~~

Each ordered channel has a watchdog. It counts the trailing copy's stall ticks
on that channel while the FIFO head waits, and clears when the head is read or
the FIFO is empty. The skew watchdog cause is raised when the count exceeds
``SKEW_LIMIT``. The default of 128 stays above the largest legal count: a
trailing copy that is idle on the channel for the whole 120 cycles of skew
gives 120 - 8 = 112 stall ticks.

Snoop timeout
~~~~~~~~~~~~~

Each entry stores the missing copy's tick count on the entry's channel at the
first arrival. The entry times out when that count has advanced by more than
``SNOOP_TIMEOUT``. Entries are scanned one per cycle, so the timeout cause is
raised within ``SNOOP_ENTRIES`` cycles of the count passing the limit. A
timed-out entry is freed and its response is not sent.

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
to every collar. Each collar registers the broadcast once, drives its macro
through its own mux, compares the read data one cycle after the read, and
keeps one sticky fail bit. A collar ignores broadcast addresses at or beyond
its own depth, so a 64-deep macro sits idle during the upper half of every
element instead of seeing each row twice. Collars clear their fail bits at the
start of a run.

A run takes 10 x 128 = 1,280 operation cycles. The start edge detection, the
collar register, the read compare and the result registers add a few cycles,
and ``bist_done`` rises within 1,400 cycles of the rising edge of
``bist_start``. This is well inside the requirement of 2,000 cycles.

Change ``bist_mode`` only while ``rst_n`` is asserted. While it is high, no
copy link is acknowledged and no outbound link is requested, so BIST never
meets functional traffic on a macro. To return to functional operation, assert
``rst_n``, lower ``bist_mode`` and release ``rst_n``.

A run starts on a rising edge of ``bist_start`` while ``bist_mode`` is high.
A rising edge during a run is ignored. ``bist_done`` and ``bist_fail`` are
flops, and they hold their values until the next run or ``rst_n``. A BIST
failure also raises the BIST failure cause. A run leaves the macros' contents
undefined.

The collar adds one 2:1 mux on address, write data, mask and enables of its
macro. Read data goes straight from the macro pins to the first functional
flop with no added gate.

Scan and clock gating
---------------------

Every flop is scanned except the two reset synchronizer flops. There are 32
chains of at most 500 flops, each within one clock domain. About 12,000 scan
flops give an average of 375 per chain, which leaves room for the growth that
the first synthesis shows. ``lsc_crc`` has its own chain, which the top
stitches into one of its ``clk`` chains. ``scan_out`` is tied to zero in the
RTL and driven after scan insertion.

Clock gates are integrated clock-gating cells behind the wrapper
``lsc_icg``. Their test enable is ``test_mode`` or ``scan_en``, so every gate
is open during shift. Gates are used on the wide data registers that hold
still most cycles (port register data, the trailing pipeline, the readout
registers), with the stage's valid bit as the enable.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 1.8:1 with the long edges north and
south. It is sized from the first synthesis before RTL freeze, and set at
freeze from 50% utilization of cells and macros. The table gives the estimate
from the planned size for both table depths.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 64-deep table macros
     - 128-deep table macros
   * - 12 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 3,371 um2
     - 3,371 um2
   * - 10 table macros
     - 2,341 um2 (64x64, 8.36 x 28.0 um)
     - 2,809 um2 (128x64)
   * - Standard cells, about 48,000 after scan
     - 8,000 um2
     - 8,000 um2
   * - Total
     - 13,712 um2
     - 14,180 um2
   * - Core at 50%
     - 27,424 um2
     - 28,360 um2
   * - Core at 1.8:1
     - 222 x 123 um
     - 226 x 126 um

The standard cell figure assumes that the 12,000 scan flops take 4,400 um2
and the rest about 3,600 um2.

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
     - 161

The copies enter on opposite edges because the two clusters sit on opposite
sides of the block for common-cause separation. On the 222 um outline, a copy
port puts 824 pins on 133 um of edge, one pin every 0.16 um. The north and
south edges take pins on the vertical layers, and three M5 tracks (0.048 um
pitch) are 0.144 um, so the ports fit on M5 alone and M7 is left for spreading.
The east edge puts 824 pins on 123 um, one every 0.149 um, which is just above
three M4 tracks. Spread these pins over M4 and M6.

Macro columns
~~~~~~~~~~~~~

Each macro has all its signal pins on one long edge, on M4. The macros stand in
columns of mirrored pairs whose pin edges face a shared channel. The read-data
flops, the collars and the local compare stand in these channels, next to the
pins they serve.

* The ordered-path pairs fill the west and the centre, between the leading
  port registers (north strip) and the trailing port registers (south
  strip).
* The snoop table and line buffer pairs stand east of them, with
  ``u_crc_buf`` beside them. ``u_crc_lead`` is placed under the north strip
  and ``u_crc_trail`` above the south strip.
* The outbound registers and the output arbitration fill the east strip,
  which the fill bus crosses.
* The BIST controller, the AHB block and the fault collector stand at the
  west edge.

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
feed points are therefore placed about 30 um apart over the macro
columns, and the sign-off IR check at the top level confirms the pitch. It
has not been run for this document.

Verification
------------

The reference model and the self-checking testbench at the top are written
from this specification. The testbench runs one bench with runs selected by
name (workload, skew120, latency, faults, resets, bist, backpressure,
snoop_cases, credits, fill, collision). The workload run offers one REQ, one
write-data DAT and one RSP flit per cycle from both copies at a skew that the
table covers, and measures the throughput and the activity for power. The
skew120 run holds REQ and DAT at one flit per cycle at 120 cycles of skew and
measures the snoop rate there.

The snoop table protocol is model-checked with two small Murphi models (make
model): one of the messages (both copies' responses, credits, link activation
and timeouts) and one of the table pipeline, cycle by cycle. Their scope and
findings are recorded with the models. No run of the bench, the models or
the sign-off has been recorded for this document.
