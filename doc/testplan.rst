Test plan
=========

The top-level testbench drives Hacksaw-LSC only through its pins. Two cluster
copy models send the same flit stream at a chosen skew, an outbound receiver
model grants credits and takes the checked flits, and an AHB-Lite master
programs and reads the registers. A reference model, written from
:doc:`specification` and :doc:`interface`, watches the pins of both copies,
pairs their flits and predicts what must leave on the outbound port and which
fault causes must be raised. The bench reads ``SNOOP_ENTRIES`` from the package
and overrides no parameter, so it runs unchanged at every table size.

The SRAM simulation models in ``sim/`` carry two hooks for the bench, in the
package ``lsc_sram_sim``. Each model counts the reads and writes at its own
pins, and can return one cell stuck at one (word 21, bit 11). A model finds its
macro number, in the bit order of ``BIST_FAIL``, from its instance path, which
the RTL and the netlists print differently, so the same checks run on every
view. The bench never names an instance inside the design.

Running the bench
-----------------

Run every test from the repository root with ``make bench`` (or
``tests/run_bench.sh``). The script builds the bench once in Verilator under
``build/bench/obj``, runs each test with ``+test=NAME +period_ns=0.943``,
writes one log per test to ``build/bench/NAME.log``, prints each verdict with
its run time and figures, and ends with a line ``N passed, N failed``. Set
``DESIGN_FILES`` to a list of files to run the bench on another view of the
design, such as a netlist with its cell models.

Set ``SOURCE`` to a folder that holds copies of ``rtl/``, ``tb/`` and ``sim/``
to build the bench from them instead. The ECO's source is made by ``make
eco-src`` in ``build/eco/src`` and the 128-entry derivative's by ``make
d128-src`` in ``build/d128/src``. The bench is then built and logged in the
folder beside the source (``build/d128/bench`` for ``SOURCE=build/d128/src``),
or in ``BENCH_DIR`` if you set it. ``TESTS`` takes a list of test names to run
only those, for example::

   SOURCE=build/d128/src TESTS="skew120 skew120_dat" tests/run_bench.sh

A run passes when its last line is ``BENCH PASS``. It stops at the first error
and prints ``BENCH FAIL`` with the reason, apart from three macro access
checks that fail it at its end (section Macro access checks). Every run has a watchdog of 200,000
cycles (``+watchdog=N``). Three plusargs help you find a failure: ``+trace``
prints every credit and flit at the pins, ``+macro_trace`` prints every clock
edge's macro reads and writes by group, and ``+fault_wait=N`` with
``+timeout_deadline=N`` waits longer for a fault that did not come in time.
``+reuse_early`` makes the copies use a snoop index again one cycle before
the first legal cycle, which the reuse check must reject (section `Snoop
index reuse`_).

The bench acts a fifth of a period after each rising edge of ``clk`` and
``hclk``. Inputs that change at the edge itself race the gated clocks inside
the design, and AHB writes and the BIST start were lost that way.

Bench components
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Role
   * - ``tb/hacksaw_lsc_tb.sv``
     - Top module ``hacksaw_lsc_tb``: clocks, resets, fill-bus checker,
       register access, watchdog, the release of snoop indices and test
       selection
   * - ``tb/lsc_tb_tests.svh``
     - The thirteen test sequences, included in the top module
   * - ``tb/lsc_tb_copy.sv``
     - Cluster copy model, one instance per copy: link activation and
       deactivation with credit return flits, credits usable one cycle after
       they arrive, and a mirror that repeats the leading stream in the
       trailing copy at the chosen skew
   * - ``tb/lsc_tb_receiver.sv``
     - Outbound receiver model: credit count, grant rate, return latency and
       windows in which it withholds credits
   * - ``tb/lsc_tb_ahb.sv``
     - AHB-Lite master: write, read, and a back-to-back write and read that
       starts in the current cycle
   * - ``tb/lsc_tb_model.sv``
     - Reference model, outbound scoreboard and the snoop index reuse check
   * - ``tb/lsc_tb_macros.svh``
     - Macro access checks against :doc:`specification` (section Macro
       accesses and power), included in the top module
   * - ``tb/lsc_tb_pkg.sv``
     - Flit builders, stimulus queues and the control word the core should hold

Reference model
---------------

Ordered REQ and write-data DAT flits are paired in order per channel. A
matching pair predicts the trailing copy's flit on the outbound port, in order,
and a differing pair predicts the REQ or DAT mismatch cause. A trailing
ordered flit that arrives before its leading partner predicts the
trailing-ahead cause. Snoop responses are paired by TxnID in a model of the
table indexed like the design's. The RSP and snoop-data flits that leave are
compared as a set per channel, because their order against each other and
against write data is free. A first arrival whose entry already holds a flit
of the same copy predicts a collision. A snoop data pair whose leading line
would read back changed, through a stuck cell of the SRAM models at its
entry's row, predicts the readout CRC cause, and its response must not leave.

The model counts each copy's progress ticks from its credit and flit pins, as
:doc:`specification` defines them, and from these the skew watchdog and the
snoop timeout. A credit return flit clears the copy's stall count on its
channel but ticks no timer. Because the design's counters may differ by a few ticks and
entries are scanned one per cycle, a timer fault is allowed from 6 ticks
below its limit and required from 6 ticks above it.

Checks in every test
--------------------

* Every outbound flit is a predicted one, ordered flits leave in order, and
  nothing leaves after the cycle in which ``fault`` rises.
* An ordered flit leaves at most 6 cycles after the trailing copy's, when the
  leading copy was not later.
* No outbound flit leaves without a credit, and no flit leaves while the
  outbound link is not running.
* A copy never holds more than 15 credits on a channel, and gets credits only
  while its link runs.
* ``fault`` rises only when an unmasked cause is predicted, within 16 cycles
  of a predicted mismatch or protocol error, and never falls without
  ``rst_n``. A predicted readout CRC mismatch is given 39 cycles, because a
  ready entry reads its line only in a free slot.
* While ``rst_n`` is asserted no link is acknowledged or requested, no credit
  is granted and no flit leaves. While ``hresetn`` is asserted,
  ``ahb_hreadyout`` is high.
* ``fill_out`` equals ``fill_in`` of two cycles earlier in every cycle,
  through both resets.
* Each macro is accessed as :doc:`specification` (section Macro accesses and
  power) allows. The checks are listed in `Macro access checks`_.
* Nothing is judged before the first reset has acted.

Tests
-----

The last column refers to the design review, section Review of the plan
(R1 to R16), section Later cases (L1 to L6) and section Review of the
128-entry derivative (D19 to D24).

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Test
     - What it covers
     - Review case
   * - workload
     - Both copies offer one REQ, one write-data DAT and one SnpResp flit per
       cycle at a skew of 5/8 of ``SNOOP_ENTRIES`` (20 cycles at 32 entries,
       40 at 64), 2,000 of each. Checks the counts, the rates over the window
       from the first to the last flit out, no fault, and ``MAX_SKEW``.
     - R6, R8, R15
   * - skew120
     - REQ and write-data DAT at one flit per cycle at 120 cycles of skew,
       1,200 of each, and 1,024 SnpResp flits as the only RSP traffic, each
       index used again as soon as the reuse rule allows. Checks the counts,
       the reuse rule and its timing, and no fault. Prints the snoop rate that
       the table reaches.
     - R8, R15, D19
   * - skew120_dat
     - 1,024 snoop data flits as the only DAT traffic at 120 cycles of skew,
       each index used again as soon as the reuse rule allows, with 1,024
       ordered REQ flits at one per cycle beside them and no RSP traffic.
       Checks as skew120 does, and prints the snoop data rate.
     - R8, R15, D19
   * - latency
     - Single flits without contention: ordered REQ and DAT at zero skew, and
       RSP and snoop data with the trailing copy 3 cycles later, in the same
       cycle and 1, 2 and 3 cycles earlier. A response leaves within 6 cycles
       when the trailing copy is later or both copies send an RSP in one
       cycle, and within 7 otherwise, which includes snoop data that both
       copies send in one cycle. Then 200 ordered flits at zero skew, and RSP
       and snoop data with the trailing copy 1 and 2 cycles earlier again, at
       one, two and three outbound credits per channel. The response must
       leave within 7 cycles of the later copy's flit at two and three
       credits, and within 11 at one.
     - R6
   * - faults
     - Each cause in its own sequence after ``rst_n``: REQ and DAT mismatch,
       snoop header mismatch, CRC mismatch between copies, trailing ahead,
       protocol errors (RSP and DAT opcodes, partial byte enables on snoop
       data, a flit on a stopped link), snoop timeout (a lone first arrival
       of either copy on either channel, aged once by the missing copy's
       stall ticks and once by its other flits on that channel, sent every
       cycle so that it never stalls) and skew watchdog at short programmed
       limits. Checked flits flow on the other two channels
       when the fault comes. Checks ``fault``, ``FAULT_STATUS`` and
       ``FAULT_COUNT``. After each fault both copies send 20 more flits per
       channel and the leading copy alone sends 148 REQ and DAT flits, past
       the FIFO depth: all are accepted and none leaves. Then a masked cause,
       its clear by a write of one, and the same cause 40 cycles later, which
       must read back as one. Then a SnpResp from one copy and a
       SnpRespData with the same TxnID from the other, RSP first, DAT first
       and in one cycle, with either copy sending the SnpResp, each once
       with the snoop check causes masked (``FAULT_STATUS`` must read the
       snoop header mismatch alone) and once unmasked (``FAULT_COUNT`` must
       read 1). The readout CRC and BIST failure
       causes need a faulty macro and are raised in the readout_crc and bist
       runs.
     - R9
   * - resets
     - The register map with alternating bit patterns, a write to ``ID`` and
       reads of unused offsets. ``rst_n`` alone in mid-traffic with a
       non-default mask, ``SKEW_LIMIT``
       and ``SNOOP_TIMEOUT``. The receiver grants its first credit in the
       first cycle that the link runs and no more than one or two per channel,
       so a lost credit stops the traffic. The kept values are read back and
       then used (a masked protocol error, a watchdog at 40). ``hresetn`` alone
       in mid-traffic with a masked cause pending, a write and read of
       ``CTRL`` whose address phase is in the first cycle after release, and
       the status read back. ``hresetn`` alone again with ``fault`` high.
     - R2, R3, R4
   * - bist
     - ``bist_start`` in BIST mode, held high for the whole run so that only
       its rising edge may start the controller, with both copies requesting
       their links.
       Checks ``bist_done`` after exactly 1,288 cycles (10N over 128
       addresses and 8 cycles for the last compare), ``bist_fail`` low,
       ``BIST_STATUS`` and ``BIST_FAIL``, and that no link is acknowledged or
       requested. Two more runs, each after ``rst_n``, hold a cell stuck at
       one in all 22 macros and then in DAT FIFO macro 8 alone. Each must
       raise ``bist_fail``, ``BIST_STATUS`` bit 1, the BIST failure cause on
       ``fault`` and exactly the faulty macros' bits of ``BIST_FAIL``, within
       the same 1,288 cycles. Every run writes and reads each macro row five
       times, and nothing after it. Then ``rst_n`` with ``bist_mode`` lowered
       and traffic.
     - R14
   * - readout_crc
     - A snoop data response whose TxnID indexes row 21, with a 0 at bit 331
       of its line, which line buffer macro 5 (``BIST_FAIL`` bit 19) holds at
       its bit 11. Both copies send the same line, once with good macros and
       once with that cell stuck at one, in four ways in which a line is read
       out: the trailing copy 3 cycles later, the leading copy 3 cycles later,
       a same-cycle pair read out at once, and a same-cycle pair made ready by
       write data in the next cycle. With the stuck cell, ``fault`` must rise,
       ``FAULT_STATUS`` must hold the readout CRC cause alone,
       ``FAULT_COUNT`` must read one, and the response must not leave.
       Checked REQ and RSP flits flow when the fault comes, and the copies
       then send as in the faults run. With good macros the response leaves
       and no cause is raised. Then the cell is cleared and snoop data passes
       through every row twice. The run was seen to fail with a 1 at the
       stuck bit of the line, with the model's prediction removed, and on a
       changed copy of the RTL whose readout CRC compare always passes.
     - R6
   * - backpressure
     - 200 cycles of withheld outbound credits on all channels at 120 cycles
       of skew, with no fault and no lost flit. Then one DAT credit every four
       cycles with snoop data behind 130 writes. Then a trailing copy that
       stalls for 60 cycles after every 40 flits while it holds credits, five
       times, which no watchdog may add up.
     - R1, L6
   * - snoop_cases
     - Simultaneous first arrivals from both copies with different TxnIDs, on
       DAT and, right after a same-cycle pair, on RSP; RSP and snoop data from
       one copy in one cycle; snoop streams at zero and one cycle of skew; a
       burst of 16 leading-later snoop data flits under sustained write data;
       two bursts that fill the admission queues (RSP and snoop-data first
       arrivals in the same cycles, then both later arrivals in the same
       cycles), and the same burst with the snoop header cause masked and
       some trailing later arrivals changed, so that failed checks free
       entries while other later arrivals wait; with the collision cause
       masked, a leading snoop-data flit that collides on an entry in the
       cycle of its trailing partner, so that the partner waits a cycle
       behind it, at eight offsets against draining ready RSP entries; two
       bursts of crossed snoop data, where each copy sends its own first
       arrivals in the same cycles and then both partners arrive together; leading-later streams of twice ``SNOOP_ENTRIES`` responses
       on both channels;
       a receiver with one credit on each channel; three RSP
       and three snoop-data later arrivals in three cycles; trailing RSP and
       snoop data together with write data one cycle later; an index used
       again in the first legal cycle after each way in which a response
       leaves (section `Snoop index reuse`_).
     - R5, R6, R7, R9, L2, L3, D19
   * - credits
     - The credits an idle link leaves with each copy (15 on every leading
       channel). A receiver that grants 2, and then 1, credits on each
       channel, with 20 REQ, 20 write data, 6 SnpResp and 6 SnpRespData flits
       from each copy, the trailing copy 4 to 8 cycles later: every flit must
       leave within 5,000 cycles. The leading DAT FIFO filled to 128 while the
       receiver withholds its DAT credits, with snoop data ahead of the writes
       in the trailing copy, once with 12 DAT credits and once with one. Link deactivation of both copies with credit return
       flits, and traffic after wake-up.
     - R10, L1, L4
   * - fill
     - Fill data every cycle through ``rst_n`` and ``hresetn``, with ordered
       traffic.
     - L5
   * - collision
     - ``SNOOP_ENTRIES`` responses outstanding at once with varied upper
       TxnID bits, then two TxnIDs from one copy that differ only above the
       index bits, on RSP from the leading copy and on snoop data from the
       trailing copy.
     - R12

Snoop index reuse
-----------------

A table index is in use from the first arrival of a TxnID until its checked
response is on the outbound pins, and :doc:`interface` (section Flits) allows
a snoop response with another TxnID on that index from the next cycle on. With
the response on ``out_rsp_flit`` or ``out_dat_flit`` in cycle M, the first
legal cycle for a new TxnID on that index at either copy's pins is M+1.

A copy model holds back a flit of a gated snoop stream until its index is
free. The top module frees the index a tenth of a period after the clock edge
that puts the response on the outbound pins, before the copies act at their
own edge, so a stream that waits for the index sends on it in cycle M+1
exactly. In the skew120 and skew120_dat runs and in the reuse cases of
snoop_cases, the reference model checks every snoop flit at the copies' pins.
A flit with a new TxnID on an index whose response has not yet left, or left
in the same cycle, fails the run with a message that begins with ``bench:``.

Both 120-cycle runs send sequential TxnIDs at one response per cycle, so an
index comes back ``SNOOP_ENTRIES`` cycles after its last use, and the
response of that use leaves 126 cycles (skew + 6) after it. Each run checks
that no index is used again later than the first legal cycle or that return,
whichever comes later.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``SNOOP_ENTRIES``
     - Reuses per run
     - In the first legal cycle
     - Reuse after the response
   * - 32
     - 992
     - 992
     - 1 cycle, so the stream waits for the table
   * - 128
     - 896
     - 0
     - 2 cycles, so the table never holds the stream

The 120-cycle runs therefore measure the block's own limit, which is the
rate E/(skew + 6 + L) of :doc:`specification` with the shortest SoC loop that
the rule allows, L = 1.

The reuse cases of snoop_cases send one response and then TxnID +
``SNOOP_ENTRIES``, which has the same index, with its first copy on the pins
in the first legal cycle. They cover RSP and snoop data with the trailing copy
3 cycles later, both copies in one cycle and the leading copy 3 cycles later,
and a same-cycle pair of snoop data made ready by write data behind it. The
second response must pair and leave, its first copy must be on the pins
exactly one cycle after the first response, and no fault may be raised.

The check was seen to fail with ``+reuse_early``, which frees every gated
index in the cycle of its response. At 32 entries skew120, skew120_dat and
snoop_cases each fail at the first reuse, for example::

   [170] ERROR bench: leading RSP TxnID 0x020 in cycle 169 reuses index 0, whose response left in cycle 169

At 128 entries only snoop_cases fails, because the 120-cycle runs never wait
for an index.

The block itself frees an entry earlier than the rule requires. If the
response leaves in its own slot or is read out at once, the entry is freed
when the later arrival is decided, and a ready entry is freed when its
readout starts, in each case a few cycles before the response is on the
pins. A new TxnID one cycle early is therefore taken as a first arrival like
any other. In a copy of the bench with the reuse check removed, skew120 and
skew120_dat at 32 entries with ``+reuse_early`` drained with every response
out and the fault output low, and snoop_cases passed. An index used while its
entry still holds a first arrival does raise the table collision cause, as
the collision run shows with two leading TxnIDs 2 cycles apart.

Macro access checks
-------------------

``tb/lsc_tb_macros.svh`` reads the SRAM models' counts in the middle of every
cycle, where no pin moves, and checks each clock edge's accesses:

* The two REQ FIFO macros, the ten DAT FIFO macros and the eight line buffer
  macros each see the same reads and writes at every edge.
* The CRC macro is read only at an edge at which the payload macro is read,
  and never at a row that holds an RSP entry. A payload write without a CRC
  write at the same edge marks its row as RSP, and a CRC write marks it as
  snoop data.
* No macro is accessed at an edge after one at which ``rst_n`` was asserted.
* While ``fault`` is high, no FIFO or table macro is written, and none is
  read after the first quiet cycle. The line buffer is neither read nor
  written from the first quiet edge on. The faults and readout_crc runs send
  snoop data from both copies after the fault to give this check traffic.

Every run prints ``FIGURE crc_reads_rsp`` and ``FIGURE line_accesses_quiet``,
the CRC reads of RSP rows and the line buffer accesses while quiet over the
whole run. The two checks behind them, and the window bound on CRC reads
below, fail the run at its end instead of stopping it, so that the figures
count every such access. The bench of the frozen release 1.1 layout keeps the
older rule, in which the CRC macro follows the payload macro's reads and the
line buffer is exempt while quiet.

Each time the traffic has drained and ``fault`` is low, the bench watches the
block for 16 more cycles, in which no macro may be accessed. It then compares
the counts since the last cycle with ``rst_n`` asserted or ``fault`` high
against the flits that passed the pins in that window, and prints both:

* Each FIFO is written and read exactly once for each REQ or write-data flit
  that left.
* The line buffer is written exactly once for each leading snoop DAT flit
  that was taken with its link running, and read at least once for each
  snoop data response and at most once more than the trailing snoop DAT
  flits taken.
* The CRC macro is written at least once for each snoop data response and
  at most once for each snoop DAT flit that did not pair into a response. The
  payload macro is written at least as often as the CRC macro and at most once
  more for each RSP flit that did not pair into a response.
* The payload macro is read at most once for each snoop flit that was not a
  first arrival and once for each response.
* The CRC macro is read at most as often as the payload macro, and at most
  once for each snoop data flit that was not a first arrival and once for
  each snoop data response.

The BIST runs check their own counts, as the bist test says. Each check was
seen to fail on a changed copy of the RTL: the CRC macro reading in every
cycle, the table read enable held high, a FIFO read for every write, one DAT
FIFO macro read on writes, the line buffer written by trailing flits, the CRC
macro written for RSP first arrivals, the DAT FIFO written while quiet, the
FIFO read enable without its reset, the collar of DAT FIFO macro 8 ignoring
``bist_mode``, and ``BIST_FAIL`` reporting each fail bit also on its
neighbour.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Figure
     - Test
     - Meaning
   * - ``req_per_kcycle``, ``dat_per_kcycle``, ``rsp_per_kcycle``
     - workload
     - Flits out per 1,000 cycles from the first to the last flit out
   * - ``cycles``
     - workload
     - Length of the run in core cycles
   * - ``max_skew_register``
     - workload
     - ``MAX_SKEW`` after the run
   * - ``snoop_rate_skew120_per_kcycle``
     - skew120
     - Snoop responses out per 1,000 cycles at 120 cycles of skew
   * - ``snoop_dat_rate_skew120_per_kcycle``
     - skew120_dat
     - Snoop data responses out per 1,000 cycles at 120 cycles of skew
   * - ``ordered_latency_cycles``, ``snoop_latency_cycles``
     - latency
     - Worst latency from the trailing pins, and from the later copy's pins
   * - ``bist_cycles``
     - bist
     - Cycles from ``bist_start`` to ``bist_done``

Results
-------

All thirteen tests pass in Verilator 5.046 on three sources: ``rtl/`` and
``tb/`` with 32 entries, the ECO's source in ``build/eco/src`` with 32 entries,
and the derivative's source in ``build/d128/src`` with 128 entries. The
figures below are those of ``tests/run_bench.sh`` on each source. Each build
takes about 6 minutes, and all thirteen runs of one source take 0.8 to 1.3
seconds together.

Sign-off's bench check runs the tests that each design lists, which include
skew120_dat only for the derivative. It passed on the same sources in runs
bench_top_chk, bench_eco_chk and bench128_chk, with the same figures. In
bench128_chk the design check failed, because the derivative lists 13 bench
runs and sign-off accepts at most 12, so that run was not signed off.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 32 entries
     - 128 entries
   * - REQ, DAT and RSP flits per 1,000 cycles at 5/8 of ``SNOOP_ENTRIES``
       cycles of skew (workload)
     - 1000, 1000, 1000
     - 1000, 1000, 1000
   * - REQ and DAT flits per 1,000 cycles at 120 cycles of skew (skew120)
     - 1000, 1000
     - 1000, 1000
   * - Snoop responses per 1,000 cycles at 120 cycles of skew (skew120)
     - 257
     - 1000
   * - Snoop data responses per 1,000 cycles at 120 cycles of skew
       (skew120_dat)
     - 257
     - 1000
   * - Ordered latency, snoop latency (cycles)
     - 6, 7
     - 6, 7
   * - ``bist_start`` to ``bist_done`` (cycles)
     - 1288
     - 1288

At 32 entries the table holds the stream at 32 responses in 127 cycles, or
252 per 1,000. The figure is a little higher because the window from the
first to the last response out ends on a full burst. At 128 entries both
snoop channels carry one response per cycle at 120 cycles of skew.

What the bench does not cover
-----------------------------

* The readout CRC mismatch (cause 4) needs a line that changes inside the
  block, so the bench raises it only through the stuck cell of one line
  buffer model, at one row and one bit (run readout_crc). A line that changes
  in the line read register is covered by the snoop unit bench (run
  crc_pair).
* The snoop latency limit is checked only in the latency test. Under
  contention a ready entry waits for a free slot.
* Apart from the collision run and the one-off runs with ``+reuse_early``, no
  run uses an index again before its response has left. The line buffer's
  read-during-write case of :doc:`design_review` (section Review of the
  same-cycle pair change, case 5) is therefore still not simulated.
* Timer faults are checked within a window of 6 ticks around their limit.
* Scan is not run. The bench holds ``test_mode``, ``scan_en`` and all 40 bits
  of ``scan_in`` low and does not read ``scan_out``. The chains are shifted on
  the netlist by the own scan shift check (``make checks-scan``).
* On the netlists the bench runs only within sign-off's gate-level check,
  from three random starts and from all ones. It judges no output before the
  first reset has acted, and keeps its own state in initialized variables so
  that a random start state of the design does not reach its checks.

Mutants
-------

Sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in
the control logic, and runs the top bench on each. Three mutants that the
bench once missed are caught by the macro access checks and the BIST runs
with stuck cells:

* The snoop CRC macro reading in every cycle (``rd_en`` stuck at 1). Its
  extra reads reach no output, but they break the shared read enable of the
  payload and CRC macros at the first edge.
* A DAT FIFO collar that ignores ``bist_mode`` (``mode`` stuck at 0). BIST
  then neither writes nor compares that macro, which shows as missing BIST
  accesses and as a missing fail bit when the macro is faulty.
* The DAT FIFO writing leading flits while the port is quiet (``!quiet``
  stuck at 1 on the write). The extra writes reach no output, and the quiet
  check sees them in the faults test.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These survivors change no pin of a good design, and no macro access, in any
test that the specification allows. Each reason holds for every bench in the
repository, and each mutant gets a test when one becomes possible.

* The control word handshake loading its held value in every clock that
  reaches it (``lsc_cdc_handshake``, ``launch`` stuck at 1 on the hold
  register). The hold register's clock gate passes a clock only on a launch,
  so the two differ only while ``test_mode`` holds the gate open. With
  ``test_mode`` high, ``scan_en`` low and both clocks running, the good
  handshake returns the hold register to its idle value in the cycle after
  the launch, so the core would load the default control word and not the
  written one, while the mutant delivers the written word. The specification
  defines ``test_mode`` high only for scan patterns and promises nothing about
  register writes in that state, so no test may check either result, and
  every bench of the repository holds ``test_mode`` low outside the scan shift
  check. The crossing bounds of :doc:`interface` (section Crossing latency)
  hold only with ``test_mode`` low, as that section says. In a scan pattern
  the two differ in the captured hold register, which the RTL cannot show,
  because ``scan_out`` is tied to zero until scan insertion.
* The timeout scan starting at entry 16 after ``rst_n`` instead of entry 0.
  The specification promises a timeout within ``SNOOP_ENTRIES`` + 3 cycles of
  the count passing the limit, and not the order in which the scan visits the
  entries, so every start meets it and a test of the order would test more
  than the specification.
* The write register's hit flag in ``lsc_snoop`` without its reset. The flag
  follows the same-cycle pair of the cycle before, and the reset synchronizer
  holds every synchronous reset for at least two edges, so the flag is clear
  when reset ends. A stale bypass register is read only after a new pair has
  loaded it again, so no pin and no macro access changes.
* Bit 2 of the broadcast address stuck at 0 in the range compare of a
  64-deep collar. Only bit 6 decides whether an address is below 64, so the
  compare does not change. The mutant is equivalent, but the sign-off's
  proof of that does not finish on the whole top, so it stays a survivor
  instead of being replaced. ``make checks-mutant-equivalence`` evaluates
  the compare from the RTL for all 128 addresses with the bit held and finds
  no difference. With bit 6 held instead (``CHECKS_MUTANT_BIT=6``) it fails
  on 64 addresses.
