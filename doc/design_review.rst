Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (area and
pins against the floorplan, budgets across boundaries and corners, the clock
and power plans, and the design's own hazards) and reported only faults they
could show. A second set of cases came from a later reading of the plan, and
the snoop models and the testbench found five more. Every case below held for
the plan or for the first RTL, and each fix is now in :doc:`specification`.

The last column names what covers the case now: a run of the top testbench
(``+test=NAME``), a run of the snoop unit testbench (unit NAME), the Murphi
models (``make model``, with the seeded run that shows the case), or a check
of synthesis, layout or sign-off. Every top testbench run and every unit run
named here passes on the RTL with 32 entries, and ``make model`` passes (see
:doc:`models`). Checks that have not been run yet say so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 120 cycles of skew the receiver withholds credits for a few cycles.
       The trailing copy stalls, the FIFO head waits past the limit, and the
       watchdog and snoop timers raise a false fault.
     - serious
     - Timers count progress ticks of the missing copy, not cycles, and
       ``SKEW_LIMIT`` defaults to 128.
     - backpressure
   * - 2
     - ``rst_n`` alone restarts the credit counters while the receiver and the
       copies still hold credits, so the pair deadlocks with ``fault`` low. A
       credit in the first cycle after release is lost.
     - serious
     - CHI link activation on all three links. ``rst_n`` resets the link layer
       with its peers, and links come up only after the internal reset.
     - resets
   * - 3
     - ``rst_n`` alone returns the core's control values to defaults while AHB
       still reads the programmed ones.
     - serious
     - The core reloads the control word after ``rst_n`` and acknowledges no
       link before it arrives.
     - resets
   * - 4
     - An AHB write in the first cycle after ``hresetn`` is lost in a reset
       synchronizer, and ``hresetn`` alone wipes pending fault status.
     - serious
     - ``hresetn`` is a direct synchronous reset with ``ahb_hreadyout`` high,
       and status lives in the core with a continuous mirror.
     - resets
   * - 5
     - Two first arrivals in one cycle, or RSP and snoop DAT from one copy,
       both need the single write port of the payload macro.
     - serious
     - Admission stage with one first and one later arrival per cycle, and
       queues for the rest.
     - snoop_cases, unit first_both and rsp_dat, ``make model``
   * - 6
     - At zero skew both copies' responses for one TxnID find the entry empty,
       both become first arrivals, and every snoop times out.
     - serious
     - The candidates' TxnIDs are compared, and a same-cycle pair is made at
       once. Snoop data pairs go through the table and the write bypass (see
       `Review of the same-cycle pair change`_).
     - snoop_cases (zero skew), latency, unit same_cycle, stream_zero and
       pair_chain, ``make model``
   * - 7
     - A snoop pair leaving one cycle late meets ordered write data in the
       DAT output register, and under sustained writes it never wins.
     - serious
     - Each trailing flit owns its output slot. Only ready entries compete,
       and no new trailing credit is passed while one waits.
     - snoop_cases, unit write_data, assertion in ``lsc_outbound``
   * - 8
     - At 120 cycles of skew an entry is held about 126 cycles, so 64 entries
       carry half a response per cycle.
     - serious
     - The rate is stated as ``SNOOP_ENTRIES``/(skew + 7). The first synthesis
       chose 32 entries, and the rate below one at 120 cycles is listed as a
       miss.
     - workload, skew120 (32 responses in every 127 cycles, a miss)
   * - 9
     - One outbound credit can be forwarded to the trailing copy twice, and
       the second flit leaves without a credit.
     - serious
     - Each outbound credit is forwarded once and spent when its flit leaves.
     - credits, assertion in ``lsc_outbound`` in every run,
       ``make model`` (messages_double_forward)
   * - 10
     - With an empty FIFO the leading copy is granted a 16th credit.
     - serious
     - At most 15 outstanding credits per channel, in addition to the FIFO
       rule.
     - credits (most credits held 15), bench check in every run
   * - 11
     - The 22 macros draw about 4 W/mm2 over their columns, and sparse feed
       points give several times the 2.5% drop share (estimate).
     - serious
     - Feed points about 30 um apart over the macro columns, with the pitch
       derived in the specification.
     - Sign-off IR check at the top (run hacksaw_lsc-2): 2.10% on VDD and
       1.77% on VSS against the 2.5% share. ``lsc_crc`` measured 0.26%
       against its 0.5% share
   * - 12
     - The table index is fixed at six bits. At 32 entries legal TxnIDs
       collide, and at 128 half the rows go unused. The CRC cell estimate was
       low.
     - serious
     - Index by TxnID[log2(``SNOOP_ENTRIES``)-1:0], with the interconnect rule
       to match. The first synthesis counted 2,522 cells per CRC and 46,882
       at the top.
     - collision, unit collision at 32, 64 and 128 entries, first synthesis
   * - 13
     - Horizontal M6 straps never cross the macros' horizontal M4 supply pins.
     - minor
     - Vertical M5 straps, at least two VDD and two VSS over every macro.
     - Sign-off grid and macro checks at the top, both passing (run
       hacksaw_lsc-2)
   * - 14
     - A 64-deep collar sees each row twice in the 128-address broadcast, and
       March C- fails every good 64-deep macro.
     - minor
     - Each collar ignores addresses at or beyond its own depth.
     - bist, gate-level BIST run on the synthesized netlist (all 22 pass, a
       stuck macro 13 is flagged alone), and again on the routed netlist of
       run top-24 with the same result
   * - 15
     - The credit loops have little margin: about 12 outbound credits for one
       flit per cycle, and 7 leading slots at 120 cycles of skew.
     - minor
     - Both needs are stated in the integration notes.
     - workload, skew120
   * - 16
     - The ordered path had no stage to hold the trailing flit for the cycle
       in which the mismatch flags form.
     - minor
     - ``T5`` added.
     - latency (6 cycles), first synthesis

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The leading DAT FIFO is full, and the trailing copy spends every
       outbound credit on snoop data that waits for the leading copy. Writes
       cannot drain, the leading copy gets no credit, both timers are frozen,
       and the block hangs with no fault.
     - serious
     - A trailing first arrival returns its credit to the pool once it is in
       the table, and one credit per snoop channel stays in the block while
       the trailing copy holds a credit on that channel, while a trailing
       snoop response of that channel is on its way from its port register
       to its entry, or while an entry of that channel holds a trailing first
       arrival or is ready. On DAT the last two do not count while the skew
       FIFO holds write data.
     - credits, ``make model`` (messages_no_reserve,
       messages_first_keeps_credit, messages_no_fifo_exception,
       pipeline_no_reserve, pipeline_no_fifo_exception)
   * - 2
     - RSP and snoop DAT arriving together as later arrivals overflow the
       one-flit holding registers within three cycles.
     - serious
     - Leading snoop DAT always wins admission. The other three streams have
       16-entry queues and take turns, and the trailing DAT queue keeps only
       the payload word and the CRC.
     - snoop_cases, unit overflow and rsp_dat, ``make model``
   * - 3
     - A trailing snoop flit delayed one cycle by admission reaches the DAT
       output register in the slot of the next trailing write, and one of the
       two is lost.
     - serious
     - A trailing flit that waited gives up its slot, its entry becomes
       ready, and it leaves in a free slot.
     - snoop_cases, unit write_data, ``make model``
       (pipeline_waited_keeps_slot)
   * - 4
     - At link deactivation the copies' credit return flits enter the FIFO
       and are compared, and the returned outbound credits are lost, so the
       trailing copy stalls after wake-up or after a fault.
     - serious
     - Credit return flits are consumed at the port registers and tick no
       timer. Every trailing flit that does not leave in its own slot returns
       its outbound credit to the pool.
     - credits, faults, ``make model`` (messages_lost_return)
   * - 5
     - ``rst_n`` clears the fill-bus stages, and the accelerator takes zeros
       from the running system cache for the length of the reset.
     - serious
     - The fill-bus flops have no reset.
     - fill
   * - 6
     - Steady back-pressure keeps forwarded credits outstanding a few cycles
       each, so a timer that counts credit-holding cycles passes 256 on
       correct traffic.
     - serious
     - Timers advance per flit received, and per cycle only after a credit
       has been held longer than the credit turnaround.
     - backpressure
   * - 7
     - A receiver that grants a single credit on RSP or DAT stops that
       channel. The reserve credit was never forwarded, so the trailing copy
       got none, and no fault was raised.
     - serious
     - The reserve applies only while the trailing copy holds a credit or a
       snoop response may need a pool credit (row 1), so the only credit is
       forwarded otherwise.
     - credits (one credit per channel), ``make model``
       (snoop_messages_one_credit, snoop_pipeline_one_credit,
       messages_fixed_reserve, pipeline_fixed_reserve)
   * - 8
     - A snoop data later arrival whose entry holds an RSP first arrival of
       the other copy compares its CRC with a row that the RSP flit never
       wrote, and raises the CRC mismatch between copies beside the snoop
       header mismatch.
     - minor
     - The check-only path counts a cross-channel pair as a header mismatch
       alone.
     - snoop_cases
   * - 9
     - A reset of one clock domain alone changes a handshake's held word
       while the other domain may be taking it, and the destination can load
       a word that mixes two. After a short ``rst_n`` the status handshake
       could also launch again before the ``hclk`` domain had taken the
       word in flight.
     - serious
     - The source reset leaves the held word and its clock enable alone, and
       the source waits after its reset until a request in flight has been
       acknowledged (15 ``clk`` cycles for the status word).
     - unit bench ``tb/unit/handshake.sh``, resets

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The partner's own flit advances the missing copy's tick count, so a
       correct pair can time out in the cycle in which the partner arrives.
     - serious
     - Pairing wins. An entry does not time out while the missing copy's flit
       for it is in its port register, candidate register or queue.
     - unit timeout_edge and timeout_edge_over, ``make model``
   * - 2
     - A ready readout and an admitted later arrival both read the payload
       macro in one cycle, which has one read port.
     - serious
     - A ready readout issues only in a cycle without a later-arrival read.
       The later arrival has priority, and an assertion in ``lsc_snoop``
       holds the rule.
     - unit ready_vs_later, ``make model``
       (pipeline_no_payload_port_check)
   * - 3
     - A ready entry read out in the cycle in which it becomes ready reads a
       payload row that is not yet written.
     - serious
     - An entry reaches the ready list at least three cycles after its later
       arrival is decided, after its row is written, so a ready readout never
       needs the write bypass. Only the later half of a same-cycle pair of
       snoop data reads it.
     - unit ready_next_cycle, ``make model`` (pipeline_no_bypass)

Review of the same-cycle pair change
------------------------------------

Snoop data pairs that both copies send in one cycle were changed to pass
through the table, the line buffer and the readout CRC, in place of the
bypass registers ``B2`` and ``B3``. The changed specification was reviewed
before the RTL was written, with cases worked by hand at 32 entries. Each
fix below is in :doc:`specification` and :doc:`interface`, and the RTL
follows it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The slot and line-read rules compared the trailing flit's index with
       the leading DAT port register whatever it held. Leading snoop data B
       is a first arrival at index 9. Leading write data with a DBID of index
       9 is in the port register beside B's trailing later arrival, which
       then issues no line read, keeps its slot and is checked against a
       stale line, so a good response is dropped with a readout CRC fault. A
       same-cycle pair one cycle ahead could also be read out at once into
       that flit's slot.
     - serious
     - The rules compare indexes only where the leading register holds
       snoop data (an accepted SnpRespData with all byte enables), the flit
       that becomes the leading candidate next cycle. The RTL compares
       the index only under the snoop data valid of both port registers.
     - unit pair_behind_later (leading header left by a flit that is no
       snoop data), pair_chain
   * - 2
     - A pair made ready also read its line at edge 3. Leading first arrival
       B at index 9, pair A at index 5 on the pins in cycle 0, and B's
       trailing later arrival one cycle behind it. A is made ready, and its
       read and B's both need the single read port of the line buffer on
       edge 3, so B can be checked against A's line.
     - serious
     - A pair reads its line only when it is read out at once. A pair made
       ready reads it at its ready readout, when its slot and the read port
       are free.
     - unit pair_behind_later, pair_then_write, pair_crc_ready
   * - 3
     - The note on differing lines said that a leading-later response or a
       same-cycle pair raises both the CRC-between-copies and the readout
       CRC causes. A pair made ready behind write data fails on the
       check-only path, its entry is freed without a readout, and only the
       CRC-between-copies cause is raised.
     - minor
     - The note holds only for responses read out at once. One on the
       check-only path raises only the CRC-between-copies cause.
     - unit pair_crc_copies (both causes), pair_crc_ready (one cause)
   * - 4
     - The interface said that an RSP first arrival and a trailing DAT later
       arrival in one cycle are both admitted, and the specification that an
       RSP beside a snoop data pair waits one cycle. The pair's trailing
       half is a first arrival and the pair takes both places, so the RSP
       waits for as long as pairs follow in consecutive cycles, and a
       trailing RSP later arrival gives up its slot.
     - minor
     - The interface and the specification state the wait and its length.
       No bound is added. A waiting flit holds off its entry's timeout, so
       no flit is lost and no false fault is raised.
     - unit pair_vs_rsp (leading and trailing RSP beside a pair)
   * - 5
     - A leading snoop data flit of another TxnID with the pair's index, one
       cycle behind a pair read out at once, writes its line on the edge on
       which the pair reads it. The outcome depends on the line buffer's
       read-during-write behaviour. The traffic reuses an index before its
       response has left, which the interconnect must not do, and a
       leading-later response read out at once has the same hazard.
     - minor
     - The specification states the outcome: the response is either sent
       or dropped with the readout CRC cause, and checks must accept either.
       No RTL change.
     - Not simulated. No testbench drives this traffic.

Limitations found
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The 16,899 scan flops need 34 chains of 500, and the port list fixes
       32, so the 31 ``clk`` chains hold 537 to 539 flops against the limit of
       500.
     - serious (target)
     - The scan ports grew to 40 after the RTL freeze. The 39 ``clk`` chains
       hold 402 to 404 flops and the ``hclk`` chain 224 in the final layout
       (run make-signoff-4).
     - Floorplan check on the placed top (run top-scan40), and the scan-shift
       check through all 40 chains of the final layout (``make checks``, run
       make-signoff-4).

Review of the 128-entry derivative
----------------------------------

The plan of ``hacksaw_lsc_128`` was reviewed against the released design,
and the six cases below came from that review. They keep the numbers that
the review gave them. The fixes are stated in :doc:`specification` (section
Derivative with 128 snoop entries) and :doc:`integration`, and where the
derivative's outcome differs from a fix, its row says so.
The figures in the rows come from runs d128-synth-1 (first synthesis) and
d128-place-1 (trial floorplan and placement). Where a row names the
testbench at 128 entries, the derivative's floorplan check (``make
d128-check-floorplan``), its scan shift (``make d128-checks-scan``), its hand-off or
its sign-off, the README's targets table gives the result and its run, or
lists the check as not run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - One snoop response per cycle at 120 cycles of skew needs the
       interconnect to reuse every index at once. An index is busy for the
       skew plus 6 cycles, and the interconnect reuses it only after it has
       the checked response and the leading cluster has answered the next
       snoop, L cycles later. 128 entries then carry 128/(126 + L)
       responses per cycle, 0.99 at L = 3 and 0.91 at L = 14, while a
       testbench that reuses each index within 2 cycles prints 1,000 per
       1,000 cycles.
     - serious
     - The rate is stated as ``SNOOP_ENTRIES``/(skew + 6 + L), and the
       specification and the integration notes give it for an SoC's loop L.
       The testbench measures the block's own rate, with each index used
       again at the first legal cycle, and says so. The table stays indexed
       by TxnID.
     - Bench runs skew120 (RSP) and skew120_dat (snoop data on DAT), each
       printing its rate, and bench run snoop_cases, case reuse at the first
       legal cycle, at 128 entries
   * - 20
     - The scan flops come within 4% of 39 chains of 500. The released top
       has 15,949 scan flops, and about 30 for each of 96 more entries gives
       about 18,800, or 480 on each ``clk`` chain with the CRC blocks' 96.
       A few hundred flops more than estimated break the limit.
     - serious
     - The first synthesis counts the flops. Over 19,500 on ``clk``, the
       derivative stores fewer flops per entry or adds scan ports. Run
       d128-synth-1 counted 18,745 registers, 30.1 more for each added
       entry, and run d128-place-1 put 18,615 flops on the 39 ``clk`` chains
       (477 to 478 each) and 224 on ``hclk``, so neither change was needed.
     - Scan stitching of run d128-place-1. The floorplan check on the placed
       derivative (``make d128-check-floorplan``) and the scan shift through
       every chain (``make d128-checks-scan``)
   * - 21
     - The outline ceiling left no room for the spread of the estimate. Its
       upper end gave a die of about 45,160 um2 against a first ceiling of
       45,200 um2.
     - serious
     - The outline is set from the derivative's first synthesis by the
       released rule, the ceiling is 46,300 um2, and the floorplan check
       holds the layout to the rule's outline. The first synthesis gave a
       die of 270.486 x 151.2 um, 40,897 um2, well below the estimate and
       the ceiling.
     - First synthesis area (run d128-synth-1) and the outline derivation
       in the specification. Goal die_area_um2 of the derivative's sign-off,
       and the floorplan check
   * - 22
     - The one-cycle paths across the outline grow with it. The line buffer
       stands along the south edge and ``u_crc_buf`` in the north-east
       corner, with 512 wires across the height in one cycle, and the CRC
       blocks stand at the west. The derivative's outline is taller and
       wider.
     - minor
     - The trial placement reports the readout path and the paths from the
       port registers to the CRC blocks before routing. ``u_crc_buf`` or
       the line buffer row moves towards the other if they miss. In run
       d128-place-1 the top of the line buffer row is 80.9 um below the pin
       edge of ``u_crc_buf``. Those paths have not been reported apart from
       the trial's timing.
     - Placed timing of the derivative at the slow corner (run
       d128-place-1, trial), and the sign-off slack of ``hacksaw_lsc_128``
   * - 23
     - No edge of the snoop path is free for the 128-way selects. The
       pairing decision from ``P1`` to the macro access at edge 2 and the
       ready pick from edge 2 to the buffer read at edge 3 must take two
       more mux levels.
     - minor
     - Decode the entry index from the pins into the port register, where
       400 ps of the trailing input budget are free, and keep the table's
       state flops near both port strips. The derivative's source is the
       released function with only ``SNOOP_ENTRIES`` changed, so no decode
       was added. In run d128-place-1 the worst setup paths after placement
       start at the ready list's head pointer, -31.4 ps at the slow corner
       before repair.
     - Placed timing of the trial derivative (run d128-place-1), and the
       snoop latency run at 128 entries
   * - 24
     - The SoC sees the outline change. The abstract grows, and pins move
       along their edges, the fill bus pins among them.
     - minor
     - The integration notes list the derivative's outline and pin
       coordinates. The REQ and DAT pins of both copies keep their x
       positions, because the FIFO columns do not move.
     - The derivative's hand-off abstract, and the integration notes
       (section Derivative with 128 snoop entries), whose pin table
       ``scripts/pin_table.py`` writes from the derivative's DEF
