lsc_crc: first sign-off pass
============================

The partition's bench had been the top's, with the partition at ``dut.u_crc_lead``. All three copies
compute the same function and the top only compares them with each other, so no mutant of the CRC
showed at a port of the top, and every gate-level run waited on the top's 444 MB Verilator build. The
partition now has its own bench (``tests/lsc_crc_tb.sv``), which checks each result against a
byte-table CRC-32 computed in the bench.

Run ``build/signoff/lsc_crc-lead1`` on commit 1c37591 (layout of run crc-04), full run with
``--record``::

   PASS  slack        ... setup_slack_ns=0.070828 hold_slack_ns=0.014592
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 3510 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  gatesim      4 of 4 items passed
   PASS  mutants      1 of 1 items passed
   figures: synth_cells=2522 die_area_um2=1399.7 core_area_um2=1231.7 cell_area_um2=441.8
            wire_length_um=35534 power_mw=2.323 period_ns=0.943
   SIGNOFF PASS lsc_crc: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The power figure (2.32 mW) now comes from the partition's own bench, whose data change every cycle, and
not from the top's workload, where a copy sees a new line only with snoop data.
