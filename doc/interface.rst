Hacksaw-LSC interface
=====================

This document gives what you can see at the pins of ``hacksaw_lsc``: the
ports, the flit fields and opcodes, the AHB-Lite registers, and the outcome
wherever two requests can meet on one address or resource. The behaviour
behind the pins is in :doc:`specification`.

Ports
-----

Every output is driven straight from a flop, except ``scan_out``, which comes
from the last flop of each scan chain. Budgets are input and output delays
against the mean clock arrival at the port registers. Hold budgets are zero
at every port. Inputs are driven by ``BUFx4_ASAP7_75t_L``, and every output
drives 5 fF. In scan shift every port is budgeted at 40% of the 10 ns shift
period.

Copy ports
~~~~~~~~~~

The two copies have the same set of ports, with the prefix ``lead_`` on the
north edge and ``trail_`` on the south edge. The budget is 425 ps for the
leading copy and 515 ps for the trailing copy, on inputs and outputs alike.
The credit outputs take the copy's own figure because their wires run the same
distance back.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``<copy>_req_flitv``
     - in
     - 1
     - ``clk``
     - A REQ flit is valid in this cycle
   * - ``<copy>_req_flit``
     - in
     - 128
     - ``clk``
     - REQ flit
   * - ``<copy>_rsp_flitv``
     - in
     - 1
     - ``clk``
     - An RSP flit is valid in this cycle
   * - ``<copy>_rsp_flit``
     - in
     - 64
     - ``clk``
     - RSP flit
   * - ``<copy>_dat_flitv``
     - in
     - 1
     - ``clk``
     - A DAT flit is valid in this cycle
   * - ``<copy>_dat_flit``
     - in
     - 624
     - ``clk``
     - DAT flit
   * - ``<copy>_linkactivereq``
     - in
     - 1
     - ``clk``
     - The copy asks to activate its link, or to deactivate it when low
   * - ``<copy>_req_lcrdv``
     - out
     - 1
     - ``clk``
     - One REQ credit granted to the copy in this cycle
   * - ``<copy>_rsp_lcrdv``
     - out
     - 1
     - ``clk``
     - One RSP credit granted to the copy in this cycle
   * - ``<copy>_dat_lcrdv``
     - out
     - 1
     - ``clk``
     - One DAT credit granted to the copy in this cycle
   * - ``<copy>_linkactiveack``
     - out
     - 1
     - ``clk``
     - The block acknowledges the copy's link

Outbound port
~~~~~~~~~~~~~

The outbound port is on the east edge. Its budget is 380 ps on inputs and
outputs.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``out_req_flitv``
     - out
     - 1
     - ``clk``
     - A checked REQ flit is valid in this cycle
   * - ``out_req_flit``
     - out
     - 128
     - ``clk``
     - REQ flit
   * - ``out_rsp_flitv``
     - out
     - 1
     - ``clk``
     - A checked RSP flit is valid in this cycle
   * - ``out_rsp_flit``
     - out
     - 64
     - ``clk``
     - RSP flit
   * - ``out_dat_flitv``
     - out
     - 1
     - ``clk``
     - A checked DAT flit is valid in this cycle
   * - ``out_dat_flit``
     - out
     - 624
     - ``clk``
     - DAT flit
   * - ``out_linkactivereq``
     - out
     - 1
     - ``clk``
     - The block asks the receiver to activate the outbound link
   * - ``out_req_lcrdv``
     - in
     - 1
     - ``clk``
     - One REQ credit from the receiver in this cycle
   * - ``out_rsp_lcrdv``
     - in
     - 1
     - ``clk``
     - One RSP credit from the receiver in this cycle
   * - ``out_dat_lcrdv``
     - in
     - 1
     - ``clk``
     - One DAT credit from the receiver in this cycle
   * - ``out_linkactiveack``
     - in
     - 1
     - ``clk``
     - The receiver acknowledges the outbound link

Other ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Core and link-layer reset, active low
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 40% (1.0 ns)
     - AHB-Lite reset, active low, released in step with ``hclk``
   * - ``fill_in``
     - in
     - 288
     - ``clk``
     - 470 ps
     - Fill bus from the system cache (north edge)
   * - ``fill_out``
     - out
     - 288
     - ``clk``
     - 470 ps
     - Fill bus to the vision accelerator (south edge), two cycles after
       ``fill_in``
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 1.0 ns
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - 1.0 ns
     - Byte address. Writes ignore bits [1:0], and a read with bits [1:0]
       not zero returns zero
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 1.0 ns
     - Transfer type (NONSEQ and SEQ start a transfer)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1.0 ns
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 1.0 ns
     - Transfer size, not decoded. Every transfer is taken as 32 bits
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 1.0 ns
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 1.0 ns
     - Previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1.0 ns
     - Always high (no wait states), also during ``hresetn``
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1.0 ns
     - Always OKAY (0)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 1.0 ns
     - Read data
   * - ``fault``
     - out
     - 1
     - ``clk``
     - 40% (377 ps)
     - Fault to the safety manager, set by any unmasked cause, cleared
       only by ``rst_n``
   * - ``test_mode``
     - in
     - 1
     - static
     - 40%
     - Scan test mode
   * - ``scan_en``
     - in
     - 1
     - shift
     - 40% (4 ns)
     - Scan shift enable
   * - ``scan_in``
     - in
     - 40
     - shift
     - 40% (4 ns)
     - Scan chain inputs, bit 39 on the ``hclk`` chain
   * - ``scan_out``
     - out
     - 40
     - shift
     - 40% (4 ns)
     - Scan chain outputs, zero in RTL and driven after scan insertion,
       bit 39 on the ``hclk`` chain
   * - ``bist_mode``
     - in
     - 1
     - static
     - 40%
     - BIST mode, changed only while ``rst_n`` is asserted
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - 40% (377 ps)
     - A rising edge starts a BIST run
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - 40% (377 ps)
     - The last BIST run has finished
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - 40% (377 ps)
     - The last BIST run found a failing macro

The requirements give no budget for the fault, test and BIST pins, so they
take 40% of their clock's period.

Signalling
~~~~~~~~~~

A credit is one cycle of ``lcrdv`` high, and a flit is one cycle of
``flitv`` high with its flit. Every channel carries at most one flit and one
credit per cycle. A copy may send a flit only with a credit it holds, and the
block sends an outbound flit only with an outbound credit it holds. A copy's
flit sent without a credit, or while its link acknowledge is low, is a
protocol error and is dropped. The outbound receiver must grant at least one
credit on each channel. Link
states, credit rules and latencies are in :doc:`specification` (sections Link
activation, Credits, Ordered path and Snoop path).

Flits
-----

The flit layouts are fixed by this design. Bits that are not listed are free:
they are carried and compared like every other bit, and never decoded.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 40

   * - Flit
     - Width
     - TxnID
     - Opcode
     - Other fields
   * - REQ
     - 128
     - [11:0]
     - [18:12], 7 bits
     -
   * - RSP
     - 64
     - [11:0]
     - [16:12], 5 bits
     -
   * - DAT
     - 624
     - [587:576]
     - [591:588], 4 bits
     - Data [511:0], byte enables [575:512], header [623:576]

Header bits [595:592] are not part of the opcode. They are free bits like the
rest of the header.

.. list-table::
   :header-rows: 1
   :widths: 10 10 25 55

   * - Channel
     - Opcode
     - Name
     - Handling
   * - REQ
     - 0x00
     - REQLCrdReturn
     - Credit return, consumed at the port register
   * - REQ
     - any other
     - request
     - Ordered path
   * - RSP
     - 0x00
     - RSPLCrdReturn
     - Credit return, consumed at the port register
   * - RSP
     - 0x01
     - SnpResp
     - Snoop path
   * - RSP
     - any other
     -
     - Protocol error, dropped
   * - DAT
     - 0x0
     - DATLCrdReturn
     - Credit return, consumed at the port register
   * - DAT
     - 0x1
     - SnpRespData
     - Snoop path. Byte enables other than all ones are a protocol error
   * - DAT
     - 0x2
     - CopyBackWrData
     - Ordered path
   * - DAT
     - 0x3
     - NonCopyBackWrData
     - Ordered path
   * - DAT
     - any other
     -
     - Protocol error, dropped

A credit return flit frees one of the copy's outstanding credits on its
channel and never enters a FIFO or the table. It advances no timer. A flit
with a protocol error raises the cause and is dropped at the port register,
and its credit is freed in the same way.

The outbound snoop DAT flit carries the leading copy's line, the header that
both copies sent and all byte enables set.

A snoop response uses the table entry at TxnID[log2(``SNOOP_ENTRIES``)-1:0]
from the first copy's flit until its checked response is on the outbound
pins. If that response is on ``out_rsp_flit`` or ``out_dat_flit`` in cycle M,
a copy may send a snoop response with another TxnID on the same index in cycle
M+1 or later, and never earlier. After a pair that fails a check, the index
may be used again from the cycle after the one in which its response would
have left. A flit that reuses the index while the entry still holds a first
arrival, or waits as a ready entry, raises the table collision cause (see
`Where requests meet`_).

Registers
---------

The AHB-Lite register block runs on ``hclk``. Every register is 32 bits wide
at a word offset. Offsets not listed read zero and ignore writes. Every
transfer completes with no wait state and an OKAY response. A read that
follows a write to the same register returns the written value.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4C534301
     - Block identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [10:0] fault mask, one bit per cause (1 keeps the cause from
       ``fault``)
   * - 0x008
     - ``SKEW_LIMIT``
     - RW
     - 0x00000080
     - [11:0] skew watchdog limit, in stall ticks
   * - 0x00C
     - ``SNOOP_TIMEOUT``
     - RW
     - 0x00000100
     - [11:0] snoop timeout, in progress ticks
   * - 0x010
     - ``FAULT_STATUS``
     - RO, W1C
     - 0x00000000
     - [10:0] sticky causes (write one to clear), [31] the ``fault``
       output (read only)
   * - 0x014
     - ``FAULT_COUNT``
     - RO
     - 0x00000000
     - [15:0] unmasked causes raised, one for each cause bit in each cycle,
       saturating at 0xFFFF
   * - 0x018
     - ``MAX_SKEW``
     - RO
     - 0x00000000
     - [7:0] largest FIFO occupancy seen on REQ or DAT, in flits
   * - 0x01C
     - ``BIST_STATUS``
     - RO
     - 0x00000000
     - [0] done, [1] any macro failed
   * - 0x020
     - ``BIST_FAIL``
     - RO
     - 0x00000000
     - [21:0] fail bit per macro

Unlisted bits of every register read zero, and writes to them are ignored.
Writes to read-only registers are ignored. ``MAX_SKEW`` counts a leading flit
from the edge after its port register, when it is written into the FIFO,
until the edge at which its trailing twin issues the read. At a steady skew
of S cycles it therefore reads S (20 in the workload run at 20 cycles of
skew). It leaves out the flit in the port register, which the credit rule of
:doc:`specification` counts as occupancy.

Fault causes
~~~~~~~~~~~~

These bit numbers apply to ``CTRL``, ``FAULT_STATUS`` and the internal cause
vector.

===  ======================================
Bit  Cause
===  ======================================
0    REQ ordered mismatch
1    DAT ordered mismatch
2    Snoop header mismatch
3    CRC mismatch between copies
4    Readout CRC mismatch
5    Snoop timeout
6    Table collision
7    Skew watchdog
8    Trailing ahead of leading
9    Protocol error
10   BIST failure
===  ======================================

Crossing latency
~~~~~~~~~~~~~~~~

The registers and the core exchange values through three request and
acknowledge handshakes, so you see them with a delay. One handshake takes
about 4 ``clk`` plus 4 ``hclk`` cycles from launch to acknowledge. The control
word and the clear requests are sent when needed, and the status word is sent
again as soon as each transfer is acknowledged. The bounds below are derived
from the handshakes with some margin. They are in ``hclk`` cycles and hold
whenever both domains are out of reset and ``test_mode`` is low. With
``test_mode`` high the handshakes' clock gates stay open, and a written
control word need not reach the core (see :doc:`test`).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Bound
   * - A write to ``CTRL``, ``SKEW_LIMIT`` or ``SNOOP_TIMEOUT`` is in use in
       the core
     - 8 cycles after the write's data phase
   * - A change in the core (sticky bit, ``fault``, count, largest skew,
       BIST result) reads back over AHB
     - 16 cycles after the change
   * - A write of one to a ``FAULT_STATUS`` bit reads back as zero
     - From the next transfer on, including a read in the write's data
       phase
   * - A cause that fires 8 or more cycles after a write of one to its
       ``FAULT_STATUS`` bit reads back as one
     - 32 cycles after the cause. One that fires earlier may be cleared with
       the write
   * - The reset values are in use in the core after ``hresetn`` is
       released
     - 8 cycles after release
   * - Status registers read the core's values after ``hresetn`` is
       released
     - 16 cycles after release. Earlier reads return the reset value or an
       earlier value of the core
   * - Status registers read the core's cleared values after ``rst_n`` is
       released
     - 16 cycles after release. During ``rst_n`` they read either the last
       mirrored value or the cleared values

Macro numbering
---------------

``BIST_FAIL`` has one bit per macro, numbered as below. The table macros
have the depth of the snoop table (see :doc:`specification`, section Levels
and size).

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Bit
     - Macro
     - Part
     - Contents
   * - 0, 1
     - REQ FIFO 0, 1
     - 128x64
     - REQ flit [63:0], [127:64]
   * - 2 to 11
     - DAT FIFO 0 to 9
     - 128x64
     - DAT flit [64k+63:64k] for macro k. Macro 9 holds [623:576] in its low
       48 bits
   * - 12
     - Snoop payload
     - table depth x 64
     - First arrival's RSP flit or DAT header
   * - 13
     - Snoop CRC
     - table depth x 64
     - [31:0] leading input CRC, [63:32] trailing input CRC
   * - 14 to 21
     - Line buffer 0 to 7
     - table depth x 64
     - Leading line [64k+63:64k] for macro k

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free. Where the order is free, your
checks must accept every order listed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both copies' snoop responses for one TxnID in the same cycle
     - They form a same-cycle pair when both reach their candidate registers
       in the same cycle, the trailing flit straight from its port register,
       and the entry is empty. Otherwise they pair as a first and a later
       arrival. An RSP pair uses no admission place and leaves in its own
       slot, 6 cycles after the pins. A snoop data pair uses both places, is
       written as a trailing first arrival and reads its payload and CRC
       from the write bypass. Its line is written into the line buffer, read
       back and checked by the readout CRC. It leaves 7 cycles after the pins,
       in the slot after its own, when no ready entry waits and that slot is
       free. Otherwise it becomes a ready entry.
   * - Both copies' snoop responses for one TxnID in consecutive cycles
     - The second reads the first's payload and CRC rows from the macros,
       written one edge earlier, and needs no bypass. The response leaves 6
       cycles after the trailing flit when the trailing copy is later, and 7
       cycles after the leading flit when the leading copy is later.
   * - A same-cycle snoop data pair and the trailing DAT flit one cycle
       behind it
     - The pair leaves in that flit's slot. Snoop data behind it with the
       index of leading snoop data in the same cycle never keeps its slot,
       so the pair may take it. Any other snoop data, or write data, keeps
       the slot, and the pair becomes a ready entry. A made-ready pair's line
       is read only at its readout, so the flit behind it keeps its line
       read.
   * - Two first arrivals in one cycle (different TxnIDs)
     - One is admitted. Leading snoop DAT is always the one admitted.
       Otherwise the three queued streams take turns, so your checks must
       accept either order. The other waits, and no flit is lost. If both map
       to one entry, the lower of leading DAT, trailing DAT, trailing RSP and
       leading RSP waits a cycle and then meets the entry as a collision.
   * - RSP and snoop DAT from the leading copy in one cycle
     - Leading DAT is admitted. The RSP is admitted in the same cycle if one
       of the two is a first arrival and the other a later arrival, and waits
       otherwise. It always waits when the snoop data forms a same-cycle
       pair, which takes both places, and it waits for as long as such pairs
       follow in consecutive cycles.
   * - RSP and snoop DAT from the trailing copy in one cycle
     - If one is a first and the other a later arrival, both are admitted.
       If both are later arrivals, one is admitted and leaves in its own
       slot, and the other waits, gives up its slot and leaves later in a free
       slot. The turn decides which one waits, so your checks must accept
       either. If both are first arrivals, one waits. If the snoop data is
       the trailing half of a same-cycle pair, the pair takes both places
       and the RSP waits. A later arrival that waits gives up its slot.
   * - A ready snoop entry and a slot owned by a trailing flit
     - The trailing flit takes the slot. The ready entry waits, no new RSP or
       DAT credit goes to the trailing copy meanwhile, and the entry leaves
       in a later slot that no trailing flit owns. Ready entries of both
       channels leave oldest first, from one list.
   * - A ready readout and a later arrival in one cycle
     - Both need the payload macro's read port. The later arrival reads it,
       and the ready entry retries in the next cycle. A same-cycle snoop data
       pair made ready holds the read place in the same way.
   * - A snoop response whose entry is ready and waits for its slot
     - Table collision. The flit is dropped and the ready entry still
       leaves.
   * - Ordered write data and snoop data on the DAT output
     - They never meet. Each trailing flit owns its own slot, and ready
       entries take only free slots.
   * - Leading and trailing flit of one ordered pair in the same cycle
     - They pair (zero skew). A trailing flit one cycle ahead of its leading
       twin raises trailing-ahead and is dropped.
   * - A snoop partner and the timeout of its entry
     - Pairing wins while the partner is in its port register, candidate
       register or queue when the scan examines the entry. The pair is
       checked and sent, and no timeout is raised. A partner that reaches its
       port register later finds the entry timed out and freed, and becomes
       a new first arrival.
   * - A fault and flits in flight
     - A flit can be on the outbound pins in the first cycle in which
       ``fault`` is high, and none after. Snoop responses admitted before
       ``fault`` rose can still raise the snoop header, CRC between copies and
       readout CRC causes during the first 4 cycles after it. After that only
       protocol error and BIST failure can be raised.
   * - A write of one to a ``FAULT_STATUS`` bit and a new cause for that bit
       in the same ``clk`` cycle in the core
     - The cause wins, and the bit stays set. A cause that fires after the
       write but before the clear reaches the core is cleared with it.
   * - A write of one to a ``FAULT_STATUS`` bit and ``rst_n``, which clears
       it in the core
     - The bit is zero. A clear that is still crossing when ``rst_n`` is
       asserted reaches the core about 4 cycles after its reset ends, and
       clears those bits again. Only a cause raised in those cycles can be
       lost this way, which before any link is acknowledged means a protocol
       error from a flit on a stopped link.
   * - Writes of one to ``FAULT_STATUS`` while an earlier clear is still
       crossing
     - The clears are merged, and every written bit is cleared.
   * - A write of one to ``FAULT_STATUS`` bit 31
     - No effect. ``fault`` is cleared only by ``rst_n``.
   * - A write to a control register while the core reloads the control word
       after ``rst_n``
     - The core ends with the last written value within the crossing bound.
       The links come up after the first complete word arrives, and if the
       write was too late for that word, a second word follows.
   * - A write to a control register during ``hresetn``
     - Ignored. The core receives the reset values.
   * - BIST and functional traffic
     - They never meet. ``bist_mode`` changes only while ``rst_n`` is
       asserted, and while it is high no link is acknowledged or requested,
       so no credit is granted and no flit is accepted or sent.
   * - ``bist_start`` while ``bist_mode`` is low
     - Ignored.
   * - A rising edge of ``bist_start`` during a run
     - The run starts again from the beginning, with the fail bits and
       ``bist_done`` cleared.
   * - Fill data and ``rst_n``
     - Fill data passes unchanged, two cycles late, during and after
       ``rst_n``.
