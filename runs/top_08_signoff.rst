hacksaw_lsc: first whole sign-off run
=====================================

Run ``build/signoff/hacksaw_lsc-2`` is the first whole sign-off run of the top, on the routed layout of
run top-24 (frozen RTL, commit 7b62f29, GDS with the mirrored blocks at their places) and lsc_crc's run
lsc_crc-lead2, which gives SIGNOFF PASS on the same partition GDS. It ran every check in all three
modes at the SS, TT and FF corners, with ``patience = 3``. After 55 minutes the checks below had
reported, and clocks, sdc, constrained, exceptions, levels, goals and record were still running; their
verdicts are not recorded here.

What passed
-----------

::

   PASS  slack        63 of 63 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

The static IR drop at the workload's power, with every SRAM at 2 mW and the 135 VDD and 120 VSS feed
points of the configuration, is 2.10% on VDD and 1.77% on VSS (``ir/VDD.log``, ``ir/VSS.log``),
within the top's share of 2.5%. The SRAMs have a typical view only, so power and drop are estimates.

What failed, and what followed
------------------------------

::

   FAIL  structure    fail constant_output: ahb_hreadyout, ahb_hresp
                      fail unread_input: ahb_hsize[0], ahb_hsize[1], ahb_hsize[2], ahb_htrans[0], ahb_hwdata[12] and 19 more
   FAIL  crossings    fail unlisted/func: 126 crossings with no [[crossing]] entry
   FAIL  equiv        fail macros: u_crc_trail/scan_in, u_crc_lead/scan_in, u_crc_buf/scan_in
   FAIL  rtl          fail macros: the same three pins
   FAIL  electrical   fail slew/func/SS: 19 pins over; worst load_slew28882/A 0.4435 ns (at most 0.32)

The structure and crossing misses were missing entries of the configuration: the two AHB outputs are
constant by the interface, the unread inputs are the transfer size and the write data above bit 11,
and every crossing lies in the AHB register block's handshakes. With ``[[allow]]`` and
``[[crossing]]`` entries both checks pass (run hacksaw_lsc-2x). The CRC blocks' scan inputs are tied
low in the RTL and joined to a top chain after stitching. Held at 0 like ``scan_en``, equiv and rtl
pass (run hacksaw_lsc-2e).

The slew misses stand. All 19 pins at SS lie on long nets of the routed top that the last repair left
over the limit, and they are listed in ``signoff/pending``. A slew ECO on the routed database is the
next work.

=======================  ==================  ==================
check                    hacksaw_lsc-2       after the entries
=======================  ==================  ==================
structure                FAIL                PASS (2x)
crossings                FAIL                PASS (2x)
equiv                    FAIL                PASS (2e)
rtl                      FAIL                PASS (2e)
electrical               FAIL, 19 pins       not run again
=======================  ==================  ==================

The checks that had not reported were run later on the same layout, made again in an empty build: run
top-rest1 (``runs/top_09_slew_eco.rst``) and the whole run of make-signoff-1
(``runs/top_10_make_signoff.rst``), where clocks, sdc, constrained, exceptions, levels and goals pass.
