BIST and scan description of the 128-entry derivative
=====================================================

This is the test description that goes to chip integration with the hand-off views of
``hacksaw_lsc_128``, the derivative with 128 snoop entries. Its BIST, its scan ports and its
registers are those of the released block. What differs is the depth of the table and line buffer
macros, which are all 128 deep here, and the lengths of the scan chains. The register map
and the macro numbering are in :doc:`interface`, and the design of the BIST controller, the collars and
the chains is in :doc:`specification`. Two files of the hand-off describe the same in a form that a
tester program can read: ``hacksaw_lsc_bist.json`` and ``hacksaw_lsc_scan.json``. Both are traced from
the final database during ``make handoff``, which also checks this document against them.

Memory BIST
-----------

Every one of the 22 SRAM macros sits behind a collar. The controller broadcasts March C- to all collars
at once, at the core clock of 1.06 GHz, one operation a cycle. Its elements are up w0, up r0 w1, up r1
w0, down r0 w1, down r1 w0, up r0, which is 10 operations on each of 128 addresses. A collar compares
its own read data and keeps a sticky fail bit. Every macro of the derivative is 128 deep, so every broadcast address reaches a row.

A run takes 1,288 cycles from the rising edge of ``bist_start`` to ``bist_done``: 1,280 operation
cycles and 8 cycles for the last compares. The testbench's bist run measured the same in runs
make-signoff-2 and make-signoff-4, and the requirement is at most 2,000.

=================  =========  ===============================================================
Pin                Direction  Use
=================  =========  ===============================================================
``bist_mode``      in         1 selects BIST mode, changed only while ``rst_n`` is asserted
``bist_start``     in         A rising edge starts a run, and one during a run starts it again
``bist_done``      out        1 when the last run has finished
``bist_fail``      out        1 when the last run found a failing macro
``test_mode``      in         0 during BIST
``scan_en``        in         0 during BIST
=================  =========  ===============================================================

===============  ======  =========================================================
Register         Offset  Content
===============  ======  =========================================================
``BIST_STATUS``  0x01C   [0] done, [1] any macro failed
``BIST_FAIL``    0x020   One fail bit per macro, numbered as in :doc:`interface`
===============  ======  =========================================================

BIST is started only from the pins. The AHB-Lite registers report its result and cannot start it.

To run BIST from the pins:

#. Assert ``rst_n``, raise ``bist_mode`` and release ``rst_n``.
#. Give ``bist_start`` a rising edge.
#. Wait for ``bist_done``.
#. Read ``bist_fail``. It is high when any macro failed.
#. Assert ``rst_n``, lower ``bist_mode`` and release ``rst_n`` before functional traffic.

To read the result over AHB-Lite, with ``hresetn`` released and ``hclk`` running:

#. Start the run from the pins as above.
#. Poll ``BIST_STATUS`` until bit 0 (done) reads 1. The register follows the core within 16 ``hclk``
   cycles (see :doc:`interface`, section Crossing latency).
#. If bit 1 reads 1, read ``BIST_FAIL`` for the failing macros.

``bist_done`` and ``bist_fail`` hold their values until the next run starts or ``rst_n`` is asserted.
A run that finds a failing macro also raises the BIST failure cause, and so ``fault``. A BIST run leaves
the macros' contents undefined. No copy link is acknowledged while ``bist_mode`` is high, so functional
traffic never meets a BIST run.

Scan
----

Every flop but the two of the reset synchronizer is a scan flop (the kit's ``SDFH`` cells, which have
only an inverted output, so a chain can invert). The top has one chain between each ``scan_in`` bit and
the ``scan_out`` bit of the same index, each chain within one clock domain, and the chain on ``hclk``
has the highest index. The three CRC partitions each hold a chain of 32 flops, which a ``clk`` chain
passes through between lockup latches. Clock gates are transparent while ``test_mode`` or ``scan_en``
is high.

=====================  ===============================================================
Pin                    Use
=====================  ===============================================================
``test_mode``          1 for every scan pattern (shift and capture)
``scan_en``            1 to shift, 0 to capture
``bist_mode``          0 for every scan pattern
``scan_in``            Chain inputs, west edge
``scan_out``           Chain outputs, west edge
``clk``, ``hclk``      Shift clocks at up to 100 MHz, both driven by the tester
=====================  ===============================================================

The hand-off file ``hacksaw_lsc_scan.json`` gives the number of chains and, for each chain, its ports,
its clock, its length in flops, its cells in shift order with the lockup latches, and whether each cell
and the chain's output are inverted. It is traced from the final database by ``flow/scan/describe.tcl``
during ``make handoff``, so it follows every buffer that repair added. Plan the tester's shift time for
the longest chain that it lists.

Every chain is within the specification's limit of 500 flops. In the derivative's final layout
(release 1.5, run d128-new-8) the ``clk`` chains hold 457 to 498 flops and the ``hclk`` chain 224, so
a full load takes 498 shift cycles. The hand-off file gives the lengths of the layout it comes with.

Own check of the macro paths
----------------------------

``make checks-macro-paths`` lists, for each of the 22 macros, every pin and the cells between it and
its flops, and fails where the collar rule of the specification (section Memories, BIST) is broken. It
reads a flat top netlist with the pin directions and functions of the kit's Liberty files, and runs
twice: on the synthesized netlist, before layout adds repeaters, and on the final netlist without fill.
The full list of each run is written to ``build/checks/macro_paths/NAME.txt``.

=================  ===================================================================================
Pins               Passes when
=================  ===================================================================================
read data          the bit reaches a flop through buffers and inverters alone, and its other loads
                   reach no flop but the collar's own (the compare). A bit with no flop is listed as
                   unused.
address, write     the pin is tied, or its driver, through buffers and inverters, is a cell that
data, mask,        takes the collar's ``mode`` flop on one of its inputs (the collar mux)
enables
clocks             always. The driver and the repeaters are listed.
=================  ===================================================================================

Buffers and inverters are listed by instance and cell, and counted, but never fail a pin. To see the
check fail, run it on the synthesized netlist with an AND gate on ``rdata_out[5]`` of the first REQ FIFO
macro and a second mux on ``waddr_in[2]`` of the CRC table macro (``tests/cases/macro_paths_bad.py``)::

   make checks-macro-paths CHECKS_MACRO_RUNS="bad build/checks/macro_paths/bad.v"

On the synthesized netlist of run make-signoff-4 (commit f98ada2) it fails on both pins and on no other::

   macro-paths: bad: u_req_ordered.g_lane[0]...u_macro/rdata_out[5]: logic on the read path: case_read_and (AND2x2_ASAP7_75t_L)
   macro-paths: bad: u_snoop.u_crc.g_ram64.u_ram.u_macro/waddr_in[2]: case_address_mux (AO22x1_ASAP7_75t_L) drives the pin, mode flop 2 cells back
   checks-macro-paths: bad: FAIL, 2 pins with an added gate

Results on the build of run make-signoff-4 (commit f98ada2), pins of all 22 macros:

=================================  ===========  ========
Figure                             synthesized  final
=================================  ===========  ========
read bits to a flop                1,392        1,392
read bits unused                   16           16
inverters on read data             20           20
buffers on read data               0            0
inputs through the collar mux      1,804        1,804
inputs tied                        1,344        1,344
inverters on inputs                4            4
buffers on inputs                  0            175
clock pins, all from ``clk``       44           44
pins failing                       0            0
=================================  ===========  ========

Both runs pass. The inverters on read data are synthesis's, ahead of flops, and layout added no cell on
any read bit. The 16 unused bits are ``rdata_out[63:48]`` of the last DAT FIFO macro, which only the
compare reads. On the build of run make-signoff-2 (commit fa5be3c) both runs failed on 52 pins,
``wdata_in[63:12]`` of the payload macro: synthesis had merged the collar mux into the payload data
select in front of it. The same-cycle pair change left the payload macro a single write source, and
the mux stands on its own again.

The check has these limits:

* The netlist is flat, so logic ahead of the collar mux cannot be told from the functional logic that
  drives the collar, and is not judged.
* The collar and its ``mode`` flop are found by instance name (the macro's name without
  ``.g_ramN.u_ram.u_macro``). A flow that renames them makes the check fail, not pass.
* A read bit that leaves through a top output port, and no flop, is counted as unused.
* The check does not judge whether a bit is inverted an odd number of times.
