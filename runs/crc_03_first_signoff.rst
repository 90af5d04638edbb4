lsc_crc: first sign-off runs
============================

The routed partition (54.0 x 25.9 um, 3,181 placed cells, no router violation) went through sign-off in
three runs. Each changed one thing.

Run ``lsc_crc-3`` passed every layout, timing and logic check, and failed where the top's testbench
failed. The partition's sign-off configuration gave no port budgets at first, which run ``lsc_crc-1``
had shown::

   fail input_delay/func: data[0], data[100], data[101] and 510 more: no [[timing.port]] gives input_ns

The budgets of the top (inputs 200 ps, outputs 600 ps, 40% of the period in scan shift) were added as
``[[timing.port]]`` entries, and ``sdc`` then passed 29 of 29 items.

Run ``lsc_crc-4`` and ``lsc_crc-5`` checked the benches and mutants after the top's testbench passed
its 11 runs. The mutants check passed only through the partition's own bench, and reported::

   note: all: 0.0% by the design's own bench alone, which is what binds at a release

All three copies of ``lsc_crc`` carry the same mutant, and the top only compares them with each other,
so no port of the top shows a wrong CRC. ``tests/lsc_crc_tb.sv`` was added as an extra bench. It checks
the registered result against a byte-table reference: the check value of "123456789" (0x89A1897F, the
CRC-32/POSIX value without its final inversion), every data bit alone, and 2,500 random lines. A copy
of the RTL with a changed polynomial fails it at the first line.

Run ``lsc_crc-6`` was a whole run with ``--record``. Everything passed but ``gatesim``, which failed in
the top's RTL, not in the partition (see ``signoff/pending``)::

   fail synth/test=workload: fails from seed1, seed2, ones: %Error: lsc_snoop_readout.sv:534: Assertion failed

=========================  ==============  ==============
figure                     lsc_crc-3       lsc_crc-6
=========================  ==============  ==============
verdict                    FAIL            FAIL
failed checks              bench, gatesim, gatesim
                           coverage,
                           mutants, record
setup slack, SS (ps)       +65             +71
hold slack, FF (ps)        +5.7            +14.6
static IR drop             0.26%           0.26%
power (mW)                 2.64            2.64
DRC                        pass            pass (3,510 stock markers)
LVS                        pass            pass
=========================  ==============  ==============

Between the two runs the hold margin of repair was raised from 5 to 15 ps, since flat timing at the
top reads hold inside a block some 5 ps worse than the block alone.

Not checked by sign-off here: flat timing of the three copies in the top, which the top's own run
covers, and the scan chain, which ``make crc-scan`` shifts on the final netlist (256 bits in order;
told the chain is 31 flops long, it fails).
