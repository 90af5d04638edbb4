BIST and scan description
=========================

This is the test description that goes to chip integration with the hand-off views. The register map
and the macro numbering are in :doc:`interface`, and the design of the BIST controller, the collars and
the chains is in :doc:`specification`.

Memory BIST
-----------

Every one of the 22 SRAM macros sits behind a collar. The controller broadcasts March C- (10N
operations over 128 addresses) to all collars at once, at the core clock of 1.06 GHz. A collar compares
its own read data and keeps a sticky fail bit. A 64-deep macro ignores the addresses above its depth.

To run BIST from the pins:

#. Assert ``rst_n``, raise ``bist_mode`` and release ``rst_n``.
#. Give ``bist_start`` a rising edge.
#. Wait for ``bist_done``. The testbench measured 1,288 cycles from the edge of ``bist_start``, and the
   limit is 2,000.
#. Read ``bist_fail``. It is high when any macro failed.
#. Read ``BIST_STATUS`` and ``BIST_FAIL`` over AHB-Lite for the failing macros.
#. Assert ``rst_n``, lower ``bist_mode`` and release ``rst_n`` before functional traffic.

A BIST run leaves the macros' contents undefined. No copy link is acknowledged while ``bist_mode`` is
high, so functional traffic never meets a BIST run.

Scan
----

Every flop but the two of the reset synchronizer is a scan flop (the kit's ``SDFH`` cells, which have
only an inverted output, so a chain can invert). The top has 40 chains between ``scan_in[k]`` and
``scan_out[k]``, chains 0 to 38 on ``clk`` and chain 39 on ``hclk``. The three CRC partitions each hold
a chain of 32 flops, which a ``clk`` chain passes through between lockup latches. Clock gates are
transparent while ``test_mode`` or ``scan_en`` is high.

=====================  ===============================================================
Pin                    Use
=====================  ===============================================================
``test_mode``          1 for every scan pattern (shift and capture)
``scan_en``            1 to shift, 0 to capture
``scan_in[39:0]``      chain inputs, west edge
``scan_out[39:0]``     chain outputs, west edge
``clk``, ``hclk``      shift clocks at up to 100 MHz, both driven by the tester
=====================  ===============================================================

The hand-off file ``hacksaw_lsc_scan.json`` lists each chain with its clock, its length, its cells in
shift order and whether its output is inverted. It is traced from the final database by
``flow/scan/describe.tcl`` during ``make handoff``, so it follows every buffer that repair added.

Every chain is within the specification's limit of 500 flops. In the placed top of run top-scan40 the
``clk`` chains hold 423 to 436 flops and the ``hclk`` chain 224, so a full load takes 436 shift cycles.
The lengths of the final layout are those of the hand-off file.
