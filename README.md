# Hacksaw-LSC

Hacksaw-LSC is the lockstep comparator of a CPU cluster pair in an automotive ADAS SoC. It holds the
leading copy's CHI traffic (REQ, RSP and DAT channels with credits) until the trailing copy produces the
same flits up to 120 cycles later, compares every pair, sends one checked copy to the interconnect and
reports every disagreement, timeout and protocol error to the safety manager. The snoop responses are
paired in a table indexed by transaction ID, and their 512-bit lines are compared by CRC-32. The block
owns memory BIST and scan for its 22 SRAM macros, and carries the system cache's fill bus across its
east half. It is built in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level with one hardened
partition, the CRC-32 tree `lsc_crc`, placed three times.

![Top level after placement](runs/top_04_place.png)

The picture shows the top after placement (run top-04 in `runs/`): the leading copy enters on the
north edge, the trailing copy on the south, the outbound port leaves on the east, and the ordered-path
SRAM pairs stand west of the snoop table's pairs.

## Targets and results

Each figure names the commit and the run that made it. Runs are in `runs/` (`runs/runs.csv` and one
record per run that decided something); sign-off runs are named by their output folder.

| target (specification) | limit | measured | commit, run | status |
|---|---|---|---|---|
| sign-off of `lsc_crc` | SIGNOFF PASS | SIGNOFF PASS, 26 checks | 1c37591, lsc_crc-lead1 | met |
| sign-off of `hacksaw_lsc` | SIGNOFF PASS | not run yet | | open |
| core clock, setup at SS, every mode | 0.943 ns | `lsc_crc` +70.8 ps; top +12.2 ps after the tree, -64.0 ps at global route | 1c37591, lsc_crc-lead1; 076ac85, top-16 | open at the top |
| hold at FF, uncertainty 8 ps | no negative slack | `lsc_crc` +14.6 ps; top -13.5 ps at global route | as above | open at the top |
| REQ, DAT, RSP throughput | 1,000 flits per 1,000 cycles each | 1,000, 1,000, 1,000 at 20 cycles of skew | aeefb29, CI bench run | met |
| ordered latency, trailing pins to outbound pins | at most 6 cycles | 6 | aeefb29, bench `latency` | met |
| snoop latency after the later copy | at most 7 cycles | 7 | aeefb29, bench `latency` | met |
| snoop rate at 120 cycles of skew | one per cycle (plan) | 261 per 1,000 cycles (32 entries) | aeefb29, bench `skew120` | missed |
| cells over all levels | about 48,000 | 54,448 (top 46,882 + 3 x 2,522) | 924cf55, first synthesis | nearest of 32, 64, 128 entries |
| SLVT share of cells | at most 28% | 0% | runs/checks.rst, `checks-vt` | met |
| scan chains | at most 500 flops | 539 to 541 flops in 31 clk chains | aeefb29, floorplan check | missed |
| BIST, March C- on 22 macros | within 2,000 cycles | 1,288 cycles; all pass, one forced fault flagged | runs/checks.rst, `checks-bist-synth` | met on the synthesized netlist |
| static IR drop | 3% per rail (2.5% top, 0.5% `lsc_crc`) | `lsc_crc` 0.26%; top not run | 1c37591, lsc_crc-lead1 | open at the top |
| placed netlist equal to the RTL | proof | equivalent, scan held off | aeefb29, CI `equiv-top` | met |

What is open is listed with its figure and cause in `signoff/pending`.

## Using the repository

The project needs the machine's `signoff` command (the sign-off of every level), the design tools
listed in `tools/README.rst` (synthesis, place and route, simulation and equivalence; every call to
them is in `tools/`), Verilator, OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the landing checks: the test command that CI runs |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models of the snoop table (outside CI) |
| `make crc-gds`, `make top-gds` | a level from RTL to GDS; stages restart from the first whose inputs changed |
| `make signoff` | both levels from a clean build to GDS, sign-off of each, the own checks and the hand-off |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the BIST and scan description |

The documents are in `doc/`: the specification with its floorplan and clocking, the interface, the
integration notes, the design review, the test plan, the models and the BIST and scan description.
