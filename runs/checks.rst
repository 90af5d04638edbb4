Own checks: first runs
======================

The own checks cover what sign-off does not measure: scan shift through every chain, unknown control
outputs after reset, flat timing across the hierarchy, the Vt mix, utilization and clock insertion, and
the gate-level BIST run. Each is a make target in ``scripts/checks.mk``. ``make checks`` runs them all
on the final databases (``build/top/final`` and ``build/crc/final``), and ``make signoff`` depends on
it. The top had not been routed when these runs were made, so they read the latest databases that
existed, copied to ``build/checks/inputs`` so that later flow runs could not change them under a check:

* the top's clock-tree database ``build/top/real4/5_cts`` (06:29), with the chain description that its
  stitching wrote (``build/top/real3/scan/chains.json``), named A below;
* the top's global-route database ``build/top/real8/6_grt`` (07:02), named B;
* lsc_crc's final database, netlist and parasitics (``build/crc/final``, 06:45);
* the synthesized netlists ``build/top/synth/hacksaw_lsc.v`` (06:39) and ``build/crc/synth/lsc_crc.v``.

You can point any check at another database, for example::

   make checks-scan CHECKS_TOP=build/checks/inputs/top_5_cts \
     CHECKS_TOP_CHAINS=build/checks/inputs/top_5_cts.chains.json
   make checks-timing CHECKS_TOP=build/checks/inputs/top_5_cts CHECKS_TOP_SPEF=none

Gate-level runs use the kit's combinational cell models, the project's SRAM models, and own models of
the sequential cells (``tests/gate/asap7_seq_cells.v``) whose outputs change 20 ps after the clock edge.
The clock trees simulate without delay, so with the kit's zero-delay flops a register on a deeper branch
could take the new value of its neighbour in the same edge.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 26 10

   * - Check
     - Target
     - Input
     - Figure
     - Result
   * - Scan shift
     - ``checks-scan``
     - A, lsc_crc final; then B
     - 32 chains, 16,899 flops (A), 96 bits through each, none wrong. The 31 clk chains hold 537 to
       539 flops, above the specification's 500.
     - PASS (A, B)
   * - Vt mix
     - ``checks-vt``
     - A and B, lsc_crc final three times
     - 0 SLVT in 80,660 cells (A) and 75,134 cells (B)
     - PASS
   * - Reset, RTL
     - ``checks-xcheck-rtl``
     - RTL at commit 4b54cfe; RTL at d8b5752
     - 423 samples of 15 control outputs and ``scan_out``, none unknown, in both
     - PASS, then FAIL
   * - Reset, netlist
     - ``checks-xcheck-synth``
     - synthesized top and lsc_crc
     - 423 samples, none unknown
     - PASS
   * - Flat timing
     - ``checks-timing``
     - A without top parasitics, lsc_crc final SPEF at each copy
     - hold WNS -41.4 ps (func and bist, fast), setup met everywhere
     - FAIL
   * - Utilization and clocks
     - ``checks-clock``
     - A, wires estimated from the placement
     - 55.8% of the core, clk insertion 394.6 ps mean at the slow corner
     - PASS
   * - BIST, synthesized
     - ``checks-bist-synth``
     - synthesized top and lsc_crc
     - ``bist_done`` after 1,288 cycles, ``BIST_FAIL`` 0; macro 13 stuck gives 0x2000
     - PASS
   * - BIST, layout
     - ``checks-bist-final``
     - A; B
     - fail bits unknown for 17 macros (A) and 13 macros (B)
     - FAIL

Flat timing on database A, in ps. The top's nets carry pin loads only, because A has no extraction, so
these figures are optimistic on setup and not final:

======  ======  =========  =========  ========  =========
mode    corner  setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  =========
func    slow    79.9       0.0        -34.1     -15,570.1
func    fast    229.1      0.0        -41.4     -25,756.2
shift   slow    793.1      0.0        -25.4     -3,152.1
shift   fast    864.0      0.0        -29.5     -3,542.0
bist    slow    79.9       0.0        -34.1     -15,570.1
bist    fast    229.1      0.0        -41.4     -25,761.1
======  ======  =========  =========  ========  =========

The worst hold ends are SRAM inputs and scan inputs::

   -34.1  u_lead_port.dat_data[518] -> u_dat_ordered.g_lane[8]...u_macro
   -34.1  scan_in[5] -> u_req_ordered.t5_data[23]
   -33.1  scan_in[31] -> u_ahb_regs.write_word[4]

Clock insertion on database A (late rising arrival at each sink, in ps). The specification sets no
target on utilization, skew or insertion, so this check fails only when a figure is missing:

======  =====  ==========  =====  =====  =====  =====  ======
corner  clock  sinks       count  min    mean   max    spread
======  =====  ==========  =====  =====  =====  =====  ======
slow    clk    registers   16612  350.5  394.5  511.3  160.8
slow    clk    SRAM pins   44     357.9  422.5  506.9  149.0
slow    clk    lsc_crc     3      388.6  406.6  419.0  30.3
slow    hclk   registers   224    152.9  172.6  190.8  37.9
fast    clk    registers   16612  226.7  271.0  338.8  112.1
fast    clk    SRAM pins   44     227.7  274.0  324.2  96.5
fast    clk    lsc_crc     3      263.9  282.6  296.0  32.1
fast    hclk   registers   224    97.4   118.6  134.0  36.5
======  =====  ==========  =====  =====  =====  =====  ======

The timing engine's path-based clk skew is 261.1 ps for setup and -215.6 ps for hold at the slow
corner, and 187.1 and -144.0 ps at the fast corner. Utilization is 10,950 um2 of cells and 9,911 um2
of macros in a core of 37,418 um2 (29.3% and 55.8%).

SRAM clocks on clock-gate branches
----------------------------------

The gate-level BIST run passes on the synthesized netlist and fails on both layouts, where the fail
bits of most macros stay unknown::

   bist: bist_done after 1288 cycles, bist_fail x
   bist: BIST_STATUS 0x0000000X, BIST_FAIL 0x00XXXXXx, expected 0x00000000

The SRAM clock hook gives each macro a buffer two levels above the nearest leaf buffer of the tree, and
that leaf can lie behind a clock gate. Traced through the netlist, the clock pins of 17 macros in A and
13 in B come from clock-gate outputs, exactly the macros whose fail bits stay unknown. In B these are
five DAT FIFO macros, behind ``u_req_ordered.u_t4_icg``, ``u_req_ordered.u_t5_icg``,
``u_dat_ordered.u_t4_icg`` and ``u_outbound.u_req_icg``, and all eight line buffers, behind
``u_snoop.u_readout.u_icg_read``, ``u_icg_b2`` and ``u_icg_b3``. Those gates are closed in BIST mode,
so the macros see no clock, and in functional mode the macros would stop whenever those registers hold.
The leaf search in the SRAM clock hook must keep to the ungated tree of ``clk``.

Four-state assertions in the snoop admission
--------------------------------------------

The RTL reset run passed at commit 4b54cfe. At d8b5752 every control output is still known, but the
simulator fails 6,766 concurrent assertions of ``lsc_snoop_admit`` from the release of ``rst_n`` on::

   ERROR: rtl/lsc_snoop_admit.sv:583: [ProcAssertFail] concurrent assertion failed
   ERROR: rtl/lsc_snoop_admit.sv:588: [ProcAssertFail] concurrent assertion failed

Both compare the early TxnID and index matches with the candidate words, which have no reset and are
unknown until the first flits arrive. The two-state testbench cannot see this. The assertions need the
candidates' valid bits as a condition.

Bad inputs
----------

Every check was seen to fail on a bad input kept in ``tests/cases``:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Bad input and command
     - Result
   * - ``checks-scan``
     - ``scan_description_bad.json``, chains 0 and 10 with their inversions swapped:
       ``CHECKS_SCAN_DESCRIPTION=tests/cases/scan_description_bad.json``
     - FAIL, 2 chains, 192 bits wrong
   * - ``checks-vt``
     - ``vt_mix_bad.v``, two SLVT cells in three: ``CHECKS_VT_LEVELS="bad 1 tests/cases/vt_mix_bad.v"``
     - FAIL, SLVT 66.7%
   * - ``checks-xcheck-rtl``
     - ``lsc_fault_unreset.sv``, the fault flop without reset:
       ``CHECKS_XCHECK_REMOVE=rtl/lsc_fault.sv CHECKS_XCHECK_CASE=tests/cases/lsc_fault_unreset.sv``
     - FAIL, ``fault`` unknown in all 423 samples
   * - ``checks-timing``
     - ``hacksaw_lsc_overclocked.sdc``, clk at 2 GHz, on A in func at the slow corner:
       ``CHECKS_TIMING_SDC=tests/cases/hacksaw_lsc_overclocked.sdc``
     - FAIL, setup WNS -363.1 ps
   * - ``checks-clock``
     - ``clock_no_hclk.txt``, figures of a run without hclk: ``CHECKS_CLOCK_LOGS=tests/cases/clock_no_hclk.txt``
     - FAIL, no hclk figure
   * - ``checks-bist-synth``
     - ``fakeregfile_64x64_stuck.v``, an SRAM model with bit 40 stuck at one:
       ``CHECKS_SRAM_MODELS="sim/fakeregfile_128x64.v tests/cases/fakeregfile_64x64_stuck.v"``
     - FAIL, ``BIST_FAIL`` 0x3FF000 on the clean run

What was not run
----------------

* No check has run on a final database. The top was not routed, so flat timing used no top
  parasitics and the clock figures used wires estimated from the placement.
* The reset run on the layout's netlist was not made. There ``scan_out`` comes from chain flops
  without reset, and is expected to be unknown in functional mode.
* The BIST run with a forced fault was made on the synthesized netlist alone (macros 0, 7, 13 and 21),
  because the clean run already fails on both layouts.
* Scan shift with test patterns through capture, and the shift of lsc_crc's chain alone, which its
  own target ``crc-scan`` covers, are not part of these checks.

Final databases of run top-24
-----------------------------

The checks were run again on the routed top of run top-24 (``build/top/final``, frozen RTL, commit
7b62f29) and lsc_crc's final database, with ``make checks-scan checks-vt checks-clock checks-timing
checks-bist-final``. The reset X check was not run on the layout's netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 50 18

   * - Check
     - Figure
     - Result
   * - Scan shift
     - 32 chains, 96 bits through each, none wrong; the 31 clk chains hold 539 to 541 flops
     - PASS
   * - Vt mix
     - 0 SLVT in 79,469 cells over all levels
     - PASS
   * - Utilization and clocks
     - 55.7% of the core; clk insertion 291 to 390 ps at SS (mean 348), 177 to 242 ps at FF; hclk
       131 to 135 ps at SS
     - PASS (figures only)
   * - Flat timing
     - func: setup +26.4 ps at SS, hold +9.7 ps at FF; shift and bist met as well
     - PASS
   * - BIST, routed netlist
     - all 22 macros pass; with a stuck cell in macro 13 only macro 13 fails
     - PASS

The earlier BIST failure on the routed netlist (unknown fail bits from 17 macros) came from SRAM clock
buffers hung behind clock gates; run record top_07 gives the cause and the fix.

Final databases of run make-signoff-1
-------------------------------------

``make -k checks`` and ``make handoff`` ran on the build of run make-signoff-1 (a clean clone of commit
a0c65b0, ``runs/top_10_make_signoff.rst``) after that make had stopped. The layout equals that of runs
top-24 and top-25. Every check ran, the reset X check on the RTL and the synthesized netlists included.

.. list-table::
   :header-rows: 1
   :widths: 20 50 18

   * - Check
     - Figure
     - Result
   * - Scan shift
     - 32 chains, 96 bits through each, none wrong; the 31 clk chains hold 540 or 541 flops, the hclk
       chain 224
     - PASS
   * - Reset X check
     - no control output unknown after reset, on the RTL and the synthesized netlists
     - PASS
   * - Flat timing
     - func: setup +26.4 ps at SS, hold +9.7 ps at FF; shift: +790.8 ps and +9.7 ps; bist as func
     - PASS
   * - Vt mix
     - 0 SLVT in 79,469 cells over all levels
     - PASS
   * - Utilization and clocks
     - 55.7% of the core (cells 10,946 um2, 25 macros 9,911 um2); clk insertion 291.2 to 389.9 ps at
       SS (mean 348.4), 177.0 to 241.6 ps at FF; SRAM clock pins 325.7 to 369.6 ps at SS; hclk 130.7
       to 135.3 ps at SS
     - PASS (figures only)
   * - BIST, synthesized and routed netlists
     - all 22 macros pass (BIST_FAIL 0); with a stuck cell in macro 13, BIST_FAIL 0x00002000 on both
     - PASS
   * - Hand-off
     - GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode, scan description and test notes
       in ``build/handoff``
     - written
