Integration notes
=================

Hacksaw-LSC sits between a lockstep pair of CPU clusters and the SoC
interconnect, and the SoC carries four instances, one per pair. Each instance
checks its pair's CHI traffic, sends one checked copy to the interconnect and
reports faults to the safety manager. These notes give what you must provide
around an instance, in the order in which you need it. The ports, registers
and budgets are in :doc:`interface`, the behaviour is in
:doc:`specification`, and the test modes are in :doc:`test`.

The measured figures below come from run make-signoff-5, the whole build
and sign-off of release 1.1 (commit 117f770), unless another run is named.
Both levels are signed off in that run. Its layout is that of run
make-signoff-4 (release 1.0), since no RTL, constraint or layout script
changed, so figures that name make-signoff-4 hold for it too.

Release 1.2 changes the block by a functional ECO on that layout, and is
signed off (runs make-signoff-6 and -7, commits f65aa6c and 865952b). Its outline, pins, pin order,
placement and clock tree are those of release 1.1, so a chip that has placed
1.1 can take 1.2's GDS, LEF, Liberty and netlist in its place. Nineteen cells
are added and four buffers removed. At the ports, the worst setup and hold
figures of each mode and corner are within 1.5 ps of release 1.1's; the
``fault`` output reads +156.9 ps of setup at SS against +157.1 ps. The CRC
macro is no longer read for RSP entries, and the line buffer is idle while
``fault`` is high. The figures below are release 1.1's unless they name
another run.

Placement
---------

The block is a hard macro of 261.684 x 146.34 um with the long edges north
and south. Its pin groups are fixed to edges:

.. list-table::
   :header-rows: 1
   :widths: 35 20 15 30

   * - Pins
     - Edge
     - Layers
     - Where on the edge
   * - Leading copy (``lead_*``)
     - North
     - M5, M7
     - West 60%
   * - Trailing copy (``trail_*``)
     - South
     - M5, M7
     - West 60%
   * - Outbound port (``out_*``)
     - East
     - M4, M6
     - Whole edge
   * - ``fill_in``
     - North
     - M5, M7
     - East 40%
   * - ``fill_out``
     - South
     - M5, M7
     - East 40%, each bit under its ``fill_in`` bit
   * - AHB-Lite, clocks, resets, test, BIST and ``fault``
     - West
     - M4
     - Between the two west ``lsc_crc`` blocks
   * - ``scan_in``, ``scan_out``
     - West
     - M6
     - Whole edge

Place the two clusters of a pair on opposite sides of the block, as the
requirements ask for common-cause separation. Only two orientations keep the
copy ports on the north and south edges and the outbound port on the east
edge:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Orientation
     - Result
   * - N (R0)
     - Leading copy north, trailing copy south, outbound east. This is the
       orientation in which the block was built and signed off.
   * - FS (MX)
     - Leading copy south, trailing copy north, outbound east. Use it where
       the leading cluster of a pair lies south of the block.
   * - FN, S
     - The outbound port moves to the west edge. Not supported.
   * - Any turn by 90 degrees
     - The copy ports move to the east and west edges. Not supported.

Note that FS also moves the AHB, test and scan pins to the mirrored heights
on the west edge. Nothing inside the block depends on the orientation, and
the M9 supply straps stay at the same x positions in N and FS.

Keep-outs and routing
---------------------

The abstract blocks M1 to M9 over the whole outline, so no SoC wire and no
SoC cell may cross the block. Inside it, signals route on M1 to M7, and M8
and M9 carry the block's power mesh. The pins sit on the outline. Each copy
puts 824 pins on about 156 um of its edge, one every
0.19 um, so leave the SoC room to fan out on M5 and M7 in front of the north
and south edges. The width of that channel has not been derived for the
SoC.

Power grid
----------

The block's supply pins are its M9 straps, 1.6 um wide and running north to
south over nearly the whole height. Each net has a strap every 10 um, and VDD
and VSS alternate every 5 um. The LEF gives their positions as the shapes of
the VDD and VSS pins. The M8 straps below them run east to west at the same
width and pitch, and the block ties M9 to M8 and down to its rails.

Feed every instance from your grid onto its M9 straps at points about 30 um
apart over the whole block, with the VSS points half that pitch (15 um) east
of the VDD points. The sign-off IR analysis models your grid as exactly such
footprints, each as three points 2 um apart along its strap. Your grid must
supply those points, or a denser set, because the block's drop grows with the
square of the feed pitch (see :doc:`specification`, section Layers and power
grid).

The static IR drop limit of 3% per rail is shared as 2.5% at the top level of
the block and 0.5% inside ``lsc_crc``. The share assumes the feed points
above, 2 mW for each SRAM macro (22 macros, 44 mW), and standard-cell power
from the testbench's sustained workload at the typical corner and 1.06 GHz.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Static IR drop at the top, VDD and VSS
     - 2.12% and 1.83% (at most 2.5%)
   * - Static IR drop inside ``lsc_crc``
     - 0.22% on VDD and 0.21% on VSS (at most 0.5%)
   * - Power of one instance, workload at the typical corner
     - 233.8 mW

The drop of your own grid down to the M9 straps comes on top of these
figures and is yours to budget within the SoC's supply limit.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 1.06 GHz (0.943 ns)
     - The pair's core clock, also used by BIST and the fill bus
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - The AHB fabric clock, asynchronous to ``clk``
   * - shift
     - 100 MHz (10 ns)
     - The tester drives both ``clk`` and ``hclk`` in scan shift

The block's clock trees are built. From the ``clk`` pin to its registers the
insertion delay was 264.0 to 357.0 ps at the slow corner (own clock check on
the build of make-signoff-4). The Liberty views carry the insertion delay of
each clock pin as its clock tree path, so balance your tree to it.

The modes are selected by static pins, with ``func`` for normal operation:

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Mode
     - Pins
     - Use
   * - ``func``
     - ``test_mode``, ``scan_en`` and ``bist_mode`` low
     - Normal operation
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high, ``bist_mode`` low
     - Scan shift through the chains of the scan description
   * - ``bist``
     - ``bist_mode`` high, ``test_mode`` and ``scan_en`` low
     - At-speed memory BIST

Resets
------

``rst_n`` resets the pair's link layer in the ``clk`` domain. Assertion is
asynchronous, and release is synchronized inside the block, so ``clk`` must
run while ``rst_n`` is asserted. ``hresetn`` resets the AHB registers in the
``hclk`` domain. It is used as a synchronous reset without a synchronizer, so
release it in step with ``hclk``.

Bring an instance up in this order:

#. Start ``clk`` and ``hclk`` with ``rst_n`` and ``hresetn`` asserted, and
   with the resets of both clusters' CHI ports and of the outbound receiver
   asserted.
#. Release ``hresetn``. You can now write ``CTRL``, ``SKEW_LIMIT`` and
   ``SNOOP_TIMEOUT``.
#. Release ``rst_n`` together with the CHI port resets of both clusters and
   of the outbound receiver, because the credit counts on both sides of each
   link must restart from zero.
#. The core fetches the control word from the ``hclk`` domain. Until it has
   arrived, the block acknowledges no copy link and requests no outbound
   link, so the links come up only after ``hresetn`` has been released.

Either reset can be asserted alone later. ``rst_n`` alone clears the core and
``fault`` and keeps the AHB registers, and ``hresetn`` alone returns the
registers to their reset values and keeps the core running (see
:doc:`specification`, section Clocks, resets and modes).

Links and credits
-----------------

The three CHI links use link activation. The block acknowledges a copy link
and requests the outbound link only while ``bist_mode`` is low. The clusters
must follow CHI link deactivation and return every unused credit as a credit
return flit.

The credits that the outbound receiver grants are forwarded to the trailing
cluster. On RSP and DAT one credit stays in the block while the trailing
cluster holds a credit on that channel, or while a snoop response of the
trailing cluster is being admitted, waits for its partner, or has been checked
and waits to leave.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requirement
     - Credits
   * - Any traffic
     - At least 1 per channel from the outbound receiver
   * - One flit per cycle on a channel
     - At least 13 per channel: 12 for the credit loop through the trailing
       cluster and 1 that the block may keep for a snoop response
   * - One snoop data response per cycle that both clusters send in the same
       cycle (zero skew)
     - At least 14 on DAT, because such a response leaves one cycle later
       than other flits
   * - Each cycle of extra latency
     - 1 more per channel

The 12-cycle loop assumes that the trailing cluster drives a flit two cycles
after the credit reaches its pins, and that the receiver returns a credit two
cycles after the flit reaches its pins. The derivation is in
:doc:`specification`, section Outbound credit loop. CHI allows at most 15
outstanding credits per channel, and the block never grants more.

The leading cluster's credit loop must close within 7 cycles at 120 cycles of
skew between the clusters, of which the block takes 2, so the leading cluster
must drive a flit within 5 cycles of seeing the credit on its pins.

A cluster that holds a credit for more than 8 cycles without sending a flit on
that channel produces stall ticks for the skew watchdog and the snoop timeout.
This is normal for an idle cluster and raises nothing unless the stall lasts
past the programmed limits.

Snoop transaction IDs
---------------------

The snoop table has 32 entries (``SNOOP_ENTRIES``) and is indexed by
TxnID[4:0]. The interconnect must keep the TxnIDs of the snoops outstanding
to one cluster distinct in those five bits. Two outstanding snoops that share
them raise the table collision fault (cause 6).

With 32 entries, and each index used again in the first cycle that
:doc:`interface` allows, the block carries one snoop response per cycle up to
25 cycles of skew between the clusters. At 120 cycles of skew it carries 32
responses in every 127 cycles (252 per 1,000 cycles), as the testbench's
skew120 run shows, so plan the snoop traffic of a pair for that rate.

Fault reporting
---------------

``fault`` is a flop on ``clk``, raised in the cycle after any unmasked fault
cause and cleared only by ``rst_n``. Wire it to the safety manager as a level.
If the safety manager runs on another clock, pass ``fault`` through its own
two-flop synchronizer. Every cause is unmasked after ``hresetn`` (``CTRL``
resets to zero), and a mask bit keeps its cause from ``fault`` but still sets
the cause's sticky bit.

From the safety manager's side:

* ``fault`` high means that the pair's copies disagreed or that the block
  found a protocol, timing or memory error. The causes are in
  ``FAULT_STATUS``, and ``FAULT_COUNT`` counts them.
* No flit leaves on the outbound port after the first cycle in which
  ``fault`` is high, and both clusters keep getting their credits back, so
  neither deadlocks while you react.
* Recovery needs ``rst_n`` with the CHI resets of the pair and of the
  outbound receiver, as in Resets above. ``hresetn`` does not clear
  ``fault``.
* A BIST run that finds a failing macro also raises the BIST failure cause
  (cause 10) and therefore ``fault``. Ignore or mask it while the pair is in
  BIST mode.

Fill bus
--------

The fill bus from the system cache to the vision accelerator passes through
the block in two register stages: data on ``fill_in`` appears on ``fill_out``
two ``clk`` cycles later. Its pins, its two-cycle latency and its budgets of
470 ps on each side belong to the interconnect team, which must sign off the
bus from end to end. The block only carries it. The stages have no reset and
no clock gate, so the bus keeps running while the pair is reset or in BIST
mode. In scan shift the stages are part of the scan chains, so the bus
carries scan data. On an instance that does not carry the fill bus, tie
``fill_in`` to a constant.

Timing at the pins
------------------

The budgets in :doc:`interface` are the SoC's share of each path at the
block's pins, measured against the mean clock arrival at the port registers.
The hand-off SDC of each mode carries them as input and output delays with a
reference pin at that mean arrival, together with the clocks, the
uncertainty of 28 ps for setup and 8 ps for hold, the derates, the mode pins'
case analysis, ``BUFx4_ASAP7_75t_L`` as the driver and 5 fF loads. The SoC
top must close its side of each path in the rest of the cycle. The
requirements give no budget for the fault, test and BIST pins, so they take
40% of their clock's period.

The Liberty views (slow, typical and fast) were written from the routed block
with the functional SDC, one corner a session. To time the block's netlist
instead, read it with the kit's cells, the SRAM views and the ``lsc_crc``
views of one corner and the SPEF of that corner, as the read-back check of
the hand-off does.

SRAMs
-----

The 22 SRAM macros are the kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64``. The kit gives them no layout, so they are empty cells
in the hand-off GDS, and the block's DRC and LVS did not cover their inside.
Replace them with your macros' layout, or check that your flow treats them as
black boxes.

Several results rest on the kit's views of these macros:

* The kit gives the SRAMs a typical Liberty view only, which stands for every
  corner. The block's sign-off derates their cell delays by 10% early and
  late for that reason, and every path into or out of an SRAM is an estimate
  at the slow and fast corners. That includes the block's slow and fast
  Liberty views wherever an SRAM path sets a port arc.
* The kit's abstracts start their M4 supply stripes 24 nm from the signal
  pins, which no route can pass. The layout read a copy whose stripes end
  148 nm from the macro's edges (``flow/hacksaw_lsc/sram_lef.tcl``). Real
  macros must leave the same access to their pins.
* The IR drop share assumes 2 mW for each macro. Replace that with your
  macros' figures and recheck the drop.

Hand-off views
--------------

``make handoff`` builds the views from the finished layout into
``build/handoff`` and checks them. The scan and BIST descriptions are traced
from the final database, so they follow the layout that you receive.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``hacksaw_lsc.gds``
     - The block's layout, with the three ``lsc_crc`` blocks merged in and
       the SRAMs as empty cells
   * - ``hacksaw_lsc.lef``
     - Outline, every pin on its edge and layer, the M9 supply straps as
       VDD and VSS pins, and blockages over the whole block on M1 to M9
   * - ``hacksaw_lsc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of the block at its pins, one corner each
   * - ``hacksaw_lsc.v``, ``lsc_crc.v``
     - The scan-inserted netlists of the top and of ``lsc_crc``, as routed
   * - ``lsc_crc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views of ``lsc_crc``, for reading the top's netlist
   * - ``hacksaw_lsc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the top, as the sign-off run extracted them for each
       of its corners
   * - ``hacksaw_lsc_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - Constraints of each mode, plain SDC with the port budgets
   * - ``hacksaw_lsc_scan.json``
     - The scan chains: ports, clock, length, cells in shift order,
       lockup latches and inversions
   * - ``hacksaw_lsc_bist.json``
     - The BIST algorithm, run length, pins, registers and macro numbering
   * - ``doc/``
     - These notes, the interface, the test description and the
       specification

The checks that ``make handoff`` runs, each of which fails the target:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it compares
   * - Abstract
     - Every pin of the LEF against the GDS (name, layer and shape), each
       pin on its edge, the supply pins, the blockages, and ``lsc_crc``
       merged into the GDS
   * - Liberty
     - At the slow corner, each input's setup plus its budget, and each
       output's delay plus its budget, within its clock's period less the
       uncertainty, with the clock pin's insertion delay taken at its worst
       for each
   * - Read-back
     - The netlist, Liberty views, SPEF and each mode's SDC in the timer at
       the slow and fast corners: no unmatched object, no unconstrained port
       and no negative slack
   * - Documents
     - The test description and these notes against the scan and BIST
       descriptions: chain counts, shift settings, March C- elements, run
       length, registers and macro numbering

Derivative with 128 snoop entries
---------------------------------

``hacksaw_lsc_128`` is the same block with a snoop table of 128 entries (see
:doc:`specification`, section Derivative with 128 snoop entries). Its module
is still ``hacksaw_lsc``, with the same ports, budgets, clocks, modes,
registers, number of scan chains and latencies, so everything above holds for
it except the outline, the pin coordinates, the snoop transaction IDs and the
snoop rate, which this section gives. The derivative has the function of
release 1.4, both functional ECOs of the released block included, so a
receiver that grants one credit on any channel carries its traffic. The pin
coordinates come from the derivative's layout in ``build/d128``; the layouts
of releases 1.3 and 1.4 place every pin at the same point.
The derivative's sign-off figures, IR drop included, are in the README's
targets table.

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is a hard macro of 270.486 x 151.2 um (40,897 um2), with the
long edges north and south, in place of 261.684 x 146.34 um. The pin groups
stay on their edges and layers, and the orientations of `Placement`_ apply
unchanged. The table gives the pins of the derivative's layout by group. Positions
are pin centres in um from the die's south-west corner, along the edge: x on
the north and south edges, y on the east and west edges.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 10 17 17

   * - Pins
     - Edge
     - Layers
     - Count
     - First (um)
     - Last (um)
   * - Leading copy (``lead_*``)
     - North
     - M5, M7
     - 824
     - 59.436
     - 161.168
   * - Trailing copy (``trail_*``)
     - South
     - M5, M7
     - 824
     - 59.436
     - 161.168
   * - Outbound port (``out_*``)
     - East
     - M4, M6
     - 824
     - 2.064
     - 149.100
   * - ``fill_in``
     - North
     - M5, M7
     - 288
     - 163.452
     - 268.304
   * - ``fill_out``
     - South
     - M5, M7
     - 288
     - 163.452
     - 268.304
   * - AHB-Lite (``ahb_*``)
     - West
     - M4
     - 86
     - 64.524
     - 99.564
   * - ``scan_in``, ``scan_out``
     - West
     - M6
     - 80
     - 1.936
     - 149.264
   * - Clocks, resets, test, BIST and ``fault``
     - West
     - M4
     - 11
     - 50.316
     - 64.140

``python3 scripts/pin_table.py build/d128/final.def`` writes this table from
the derivative's final DEF. The coordinates are final only once the
derivative's flow is frozen, so take them from a table regenerated on the
signed-off layout.

The REQ and DAT pins of both copies (752 a copy) keep the x positions of the
released block, because the FIFO columns stand where they did, and the
leading copy's pins move north with the edge by 4.86 um. Nearly every other
signal pin moves along its edge: the copies' RSP and control pins, the fill
bus, the outbound port and the west edge. A chip that has placed the
released block must therefore route to the derivative's pins again. Each bit
of ``fill_in`` still stands straight above its bit of ``fill_out``.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M9 supply straps keep their width and their pitch of 10 um, and the feed
points stay about 30 um apart, with the VSS points 15 um east of the VDD
points. Over the derivative's outline the sign-off IR analysis models 45 VDD
and 40 VSS footprints. All 22 SRAMs are ``fakeregfile_128x64``, and the IR
drop share still assumes 2 mW for each.

Credits at 128 entries
~~~~~~~~~~~~~~~~~~~~~~

The credit requirements of `Links and credits`_ hold unchanged: at least 1
credit per channel, 13 per channel for one flit per cycle, 14 on DAT for
same-cycle snoop data pairs, and at most 15 outstanding per channel. An entry
that waits for its partner holds no credit, because a leading first arrival
returns its credit at the port register and a trailing one returns its
outbound credit to the pool once it is in the table, so the larger table does
not lengthen any credit loop.

Snoop transaction IDs at 128 entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has 128 entries and is indexed by TxnID[6:0]. Two snoops whose
TxnIDs share TxnID[6:0] must never be outstanding to one cluster at once.
The interconnect must not reuse an index before the checked response for the
previous TxnID with that index has left the block: if that response is on
``out_rsp_flit`` or ``out_dat_flit`` in cycle M, the next response on that
index may reach the block in cycle M+1 or later (see :doc:`interface`,
section Flits). A response that reuses an index while its entry still holds
a first arrival or a ready entry raises the table collision fault (cause 6).
:doc:`interface`, section Where requests meet, gives the other outcomes.

Let L be the cycles from a checked response leaving the block to the leading
cluster's response to the next snoop on that index. The block then carries
128/(skew + 6 + L) snoop responses per cycle, and at most one. At 120 cycles
of skew that is one per cycle for L up to 2, 0.97 at L = 6 and 0.91 at L = 14,
so plan the snoop traffic of a pair for your own L. The testbench measures the
block's rate with each index used again 2 cycles after its response left
(L = 2), and the README's targets table gives it.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's views are built from its own layout in ``build/d128`` and
are separate from the released block's. The README names the command and the
run that built them. Because both blocks are the module ``hacksaw_lsc``, keep
the two sets of views in separate libraries of your flow.
