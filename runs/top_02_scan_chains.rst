hacksaw_lsc: scan chains past 500 flops
=======================================

The specification asks for full scan in chains of at most 500 flops, and the top has 32 scan inputs
and outputs. Chain 31 holds the hclk registers and chains 0 to 30 share the clk registers in bands from
north to south, each a loop from the west edge and back, with the three CRC blocks' own chains of 32
inside lockup latches. The stitching of run top-02 reported::

   scan: 17639 flops on clk, 224 on hclk, 102 synchronizer first stages
   scan: warning: 17639 clk flops exceed 31 chains of 500, chains will hold up to 569
   scan: chain 0 on clk, 569 flops, 0 lockup latches
   scan: chain 31 on hclk, 224 flops, 0 lockup latches

and the floorplan check (``flow/check_floorplan.tcl``) failed on it::

   check: FAIL  scan_chains: 1 of 32 chains end at their scan_out with at most 500 flops of one clock
   check: pass  scan_coverage: 17863 of 17863 scan flops on the chains
   8 passed, 1 failed

The RTL has 17,767 registers to scan, of which 10,159 are in the snoop path, against the 12,000 that
the plan counted. At 500 flops a chain they need 36 chains. With 32 snoop entries (run top-04) the
count falls to 16,803, and the clk chains hold 538 each. This stays a listed miss until the clk
registers, with the CRC blocks' 96, fit 31 chains of 500 (15,500), or the scan ports grow.

The check was also seen to fail on a bad input. ``tests/cases/floorplan_bad.tcl`` moves
``lead_req_flit[0]`` to the east edge and joins chain 1 behind chain 0 in the placed database of the
synthetic top that stood in before the RTL::

   check: lead_req_flit[0] is on the east edge at 1.00 of its width, wanted north (west)
   check: FAIL  pin_sides: 1 of 3211 ports off their edge
   check: chain 0: 632 flops, clocks clk, ends at ''
   check: FAIL  scan_chains: 30 of 32 chains end at their scan_out with at most 500 flops of one clock
   7 passed, 2 failed

and exits 1, where the good database passes all nine items.
