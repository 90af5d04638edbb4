BIST and scan description
=========================

This is the test description that goes to chip integration with the hand-off views. The register map
and the macro numbering are in :doc:`interface`, and the design of the BIST controller, the collars and
the chains is in :doc:`specification`. Two files of the hand-off describe the same in a form that a
tester program can read: ``hacksaw_lsc_bist.json`` and ``hacksaw_lsc_scan.json``. Both are traced from
the final database during ``make handoff``, which also checks this document against them.

Memory BIST
-----------

Every one of the 22 SRAM macros sits behind a collar. The controller broadcasts March C- to all collars
at once, at the core clock of 1.06 GHz, one operation a cycle. Its elements are up w0, up r0 w1, up r1
w0, down r0 w1, down r1 w0, up r0, which is 10 operations on each of 128 addresses. A collar compares
its own read data and keeps a sticky fail bit. A 64-deep macro ignores the addresses above its depth.

A run takes 1,288 cycles from the rising edge of ``bist_start`` to ``bist_done``: 1,280 operation
cycles and 8 cycles for the last compares. The testbench's bist run measured the same in run
make-signoff-2, and the requirement is at most 2,000.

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

The chains are longer than the specification's limit of 500 flops, because the scan flops of the design
need more chains of 500 than the top has scan ports (see :doc:`specification`, section Scan and clock
gating).
