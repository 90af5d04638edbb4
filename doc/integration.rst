Integration notes
=================

Hacksaw-LSC sits between a lockstep pair of CPU clusters and the SoC
interconnect, and the SoC carries four instances, one per pair. Each instance
checks its pair's CHI traffic, sends one checked copy to the interconnect and
reports faults to the safety manager. This document lists what you must
provide around an instance and what you receive from it. The ports,
registers and budgets are in :doc:`interface`, and the behaviour is in
:doc:`specification`.

Placement
---------

The leading cluster connects on the north edge and the trailing cluster on
the south edge. Place the two clusters on opposite sides of the block, as the
requirements ask for common-cause separation. The outbound CHI port is on the
east edge. AHB-Lite, ``fault``, test, BIST, clock and reset pins are on the
west edge. The fill bus enters on the north edge and leaves on the south edge,
both in the east 40%.

Signals inside the block route on M1 to M7. M8 and M9 carry the block's
power mesh, so route no SoC signal over the block on those layers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 1.06 GHz
     - The pair's core clock, also used by BIST and the fill bus
   * - ``hclk``
     - 400 MHz
     - The AHB fabric clock, asynchronous to ``clk``
   * - shift
     - 100 MHz
     - The tester drives both ``clk`` and ``hclk`` in scan shift

The modes are selected by static pins. Drive ``test_mode``, ``scan_en`` and
``bist_mode`` low in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Mode
     - Pins
     - Use
   * - ``func``
     - all three low
     - Normal operation
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high
     - Scan shift through 32 chains
   * - ``bist``
     - ``bist_mode`` high
     - At-speed memory BIST

Change ``bist_mode`` only while ``rst_n`` is asserted. A BIST run goes as
follows:

#. Assert ``rst_n`` and raise ``bist_mode``.
#. Release ``rst_n``.
#. Raise ``bist_start`` and wait for ``bist_done``, which comes 1,288
   cycles later. A second rising edge during the run starts it again.
#. Read ``bist_fail``, or ``BIST_STATUS`` and ``BIST_FAIL`` over AHB.
#. Assert ``rst_n``, lower ``bist_mode`` and release ``rst_n``. The
   macros' contents are undefined after a run.

Resets
------

``rst_n`` resets the pair's link layer. Assert it together with the resets of
both clusters' CHI ports and of the outbound receiver, and release them
together, because the credit counts on both sides of each link must restart
from zero. ``clk`` must run while ``rst_n`` is asserted. Assertion is
asynchronous, and release is synchronized inside the block.

``hresetn`` comes from the AHB system. Release it in step with ``hclk``,
because it is used as a synchronous reset without a synchronizer.

Either reset can be asserted alone. ``rst_n`` alone keeps the AHB registers,
and ``hresetn`` alone keeps the core running (see :doc:`specification`,
section Clocks, resets and modes).

Credits and links
-----------------

The three CHI links use link activation. The clusters must follow CHI link
deactivation and return every unused credit as a credit return flit.

The outbound receiver must grant at least 13 credits per channel for one flit
per cycle. The loop through the trailing cluster takes 12 cycles, and one
credit per snoop channel stays in the block as a reserve for snoop responses.
The 12 cycles assume that the trailing cluster drives a flit two cycles after
the credit reaches its pins, and that the receiver returns a credit two cycles
after the flit reaches its pins. Add one credit for every cycle that either
takes beyond that. Snoop data that both clusters send in one cycle leaves
one cycle later than other flits, so one such response per cycle (zero skew)
needs 14 DAT credits. The derivation is in the specification, section
Credits.

Note that a receiver must grant at least two credits on RSP and on DAT, even
at a low rate. The block never forwards the reserve credit, so with a single
credit on either channel the trailing cluster gets no credit on it and that
channel stops, with no fault raised. This is a limitation of the design. REQ
has no reserve and works with one credit.

The leading cluster's credit loop must close within 7 cycles at 120 cycles of
skew. At that skew 121 of the 128 FIFO slots hold flits, so 7 remain for the
loop from a freed slot to the flit that refills it. The block takes 2 of those
cycles, so the leading cluster must drive a flit within 5 cycles of seeing the
credit on its pins.

A cluster that holds a credit for more than 8 cycles without sending a flit on
that channel is taken as stalled by the watchdog and the snoop timers. This is
normal for an idle cluster and costs nothing unless the stall lasts past the
programmed limits.

Snoop transaction IDs
---------------------

The snoop table is indexed by the low bits of the TxnID. ``SNOOP_ENTRIES`` is
32, so the interconnect must keep the snoop TxnIDs that are outstanding to one
cluster distinct in TxnID[4:0]. Two outstanding snoops that share those bits
raise a table collision fault.

With 32 entries the block carries one snoop response per cycle up to 26
cycles of skew between the clusters. At 120 cycles of skew it carries about a
quarter of a response per cycle (261 per 1,000 cycles in the testbench's
skew120 run), so plan the snoop traffic of a pair for that rate.

Fill bus
--------

The fill bus from the system cache to the vision accelerator passes through
the block in two register stages: data on ``fill_in`` appears on ``fill_out``
two ``clk`` cycles later. The stages have no reset and no clock gate, so the
bus keeps running while the pair is reset. Its pins, its two-cycle latency and
its budgets belong to the interconnect team. In scan shift the stages are
part of the scan chains, so the bus carries scan data. On an instance that
does not carry the fill bus, tie ``fill_in`` to a constant.

Port budgets
------------

The budgets in :doc:`interface` are the block's share of each path at its
pins, measured against the mean clock arrival at the port registers. The SDC
for the SoC top carries them as input and output delays, with
``BUFx4_ASAP7_75t_L`` as the driver, 5 fF loads and zero hold budgets. The
SoC top must close its side of each path in the rest of the cycle. The
requirements give no budget for the fault, test and BIST pins, so they take
40% of their clock's period.

Power
-----

The power figures assume 2 mW for every SRAM macro, so the 22 macros of one
instance draw 44 mW and the four instances 176 mW. Standard-cell power comes
from the sustained workload run of the testbench, at 1.06 GHz. No power
figure from a run is recorded here yet.

The static IR drop limit of 3% per rail is shared as 2.5% at the top of the
block and 0.5% inside ``lsc_crc``. It assumes that the SoC grid feeds the
block's M9 straps at points about 30 um apart over the macro columns, which
the block's analysis models as the SoC grid's footprints. Your grid must
supply those feed points.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - The block's layout, with ``lsc_crc`` merged in
   * - LEF abstract
     - Outline, pin placement on the edges given above, and routing and power
       obstructions
   * - Liberty
     - Timing model of the block at its pins
   * - Netlist
     - The scan-inserted netlist
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints by mode with the port budgets for the SoC top
   * - BIST and scan description
     - The 32 chains, the shift and capture pin settings, the BIST pins and
       sequence, and the macro numbering of ``BIST_FAIL``

The 31 ``clk`` chains hold 537 to 539 flops each, above the 500 of the
specification. Plan the tester's shift time for 539 flops.

Each view is built from this repository. The run records in ``runs/`` state
which views have been built and which checks they passed.
