# Hacksaw-LSC

Hacksaw-LSC is the lockstep comparator of a CPU cluster pair in an automotive ADAS SoC. It holds the
leading copy's CHI traffic (REQ, RSP and DAT channels with credits) until the trailing copy produces the
same flits up to 120 cycles later, compares every pair, sends one checked copy to the interconnect and
reports every disagreement, timeout and protocol error to the safety manager. Snoop responses are
paired in a table indexed by transaction ID, and their 512-bit lines are compared by CRC-32. The block
owns memory BIST and scan for its 22 SRAM macros, and carries the system cache's fill bus across its
east half. It is built in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level with one hardened
partition, the CRC-32 tree `lsc_crc`, placed three times.

![Routed top level](runs/hacksaw_lsc.png)

The routed top (261.7 x 146.3 um die; runs top-24, top-25, make-signoff-1 and -2 give the same layout, and
this picture): the three CRC blocks stand at the west and north-east corners, the SRAM columns lie under
the M8 and M9 supply mesh, the leading copy enters on the north edge, the trailing copy on the south and
the outbound port leaves on the east.

**The design is not signed off.** `make signoff` ran twice from a clean checkout, the second time
through to the end (run make-signoff-2, commit fa5be3c, `runs/top_10_make_signoff.rst`): `lsc_crc`
gives SIGNOFF PASS, and the top gives SIGNOFF OPEN, with 29 checks passed and electrical open on 19
slew pins at SS, which `signoff/pending` lists. The
slew misses lie on nets that cross the line-buffer SRAMs, where only M6 runs east to west, and that the
router leads round to eight to eleven times their pin distance; four repairs on the routed and
globally routed layout, and a wider gap between the SRAM pairs, moved them without closing them
(`runs/top_09_slew_eco.rst`). The cure is a floorplan with more room to cross the SRAM block, which is
open work.

## Targets and results

Each figure names the commit and the run that made it. Runs are in `runs/` (`runs/runs.csv` and one
record for each run that decided something). Sign-off runs are named by their output folder.

| target (specification) | limit | measured | commit, run | status |
|---|---|---|---|---|
| sign-off of `lsc_crc` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | fa5be3c, make-signoff-2 (also a0c65b0, make-signoff-1) | met |
| sign-off of `hacksaw_lsc` | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, electrical open (slew) | fa5be3c, make-signoff-2 | open |
| setup at SS, func, shift and bist | no negative slack at 0.943 ns, 10 ns in shift | top +41.4 ps (slack check, 63 items); `lsc_crc` +70.8 ps | fa5be3c, make-signoff-2 | met |
| hold at FF, uncertainty 8 ps | no negative slack | top +7.9 ps; `lsc_crc` +14.6 ps | fa5be3c, make-signoff-2 | met |
| slew at every corner | Liberty and SDC limits | top: 19 pins over at SS, 3 at TT, 2 at FF; worst 0.444 ns against 0.32 ns | fa5be3c, make-signoff-2 | missed |
| REQ, DAT, RSP throughput | 1,000 flits per 1,000 cycles each | 1,000, 1,000, 1,000 at 20 cycles of skew | fa5be3c, make-signoff-2 bench and goals | met |
| ordered latency, trailing pins to outbound pins | at most 6 cycles | 6 | 7b62f29, bench `latency` | met |
| snoop latency after the later copy | at most 7 cycles | 7 | 7b62f29, bench `latency` | met |
| snoop rate at 120 cycles of skew | one per cycle (plan) | 261 per 1,000 cycles (32 entries) | 7b62f29, bench `skew120` | missed |
| cells over all levels | about 48,000 | 54,448 at first synthesis (top 46,882 + 3 x 2,522) | 924cf55, first synthesis | nearest of 32, 64 and 128 entries |
| SLVT share of cells | at most 28% | 0% of 79,469 | fa5be3c, make-signoff-2 (`make -k checks`) | met |
| scan chains | at most 500 flops | 31 clk chains of 539 to 541 flops | 7b62f29, floorplan check | missed |
| scan shift through every chain | pattern through | 32 chains, 96 bits each, none wrong | fa5be3c, make-signoff-2 (`make -k checks`) | met |
| BIST, March C- on 22 macros | within 2,000 cycles | 1,288 cycles; all 22 pass on the synthesized and routed netlists, a stuck cell in macro 13 flags only it | fa5be3c, make-signoff-2 (bench and `make -k checks`) | met |
| readout CRC of every snoop line | plan | not checked for same-cycle pairs | ea117e1, unit bench `crc_pair` | missed |
| static IR drop, 2 mW per SRAM | 2.5% at the top, 0.5% in `lsc_crc` | top 2.10% VDD, 1.77% VSS; `lsc_crc` 0.22% VDD, 0.22% VSS | fa5be3c, make-signoff-2 | met (estimate: SRAMs have a typical view only) |
| DRC, LVS, routing at the top | no marker beyond a stock block's, no open or short | drc, lvs and routing pass | fa5be3c, make-signoff-2 | met |
| equivalence and RTL match of the final top | proof | equiv and rtl pass with scan held off | fa5be3c, make-signoff-2 | met |
| gate-level bench, synthesized and final netlists | every run passes | gatesim passes, 22 items | fa5be3c, make-signoff-2 | met |
| clocks, constraints and exceptions | port skew, clock slew, no easier SDC, every path bounded, every exception reasoned | clocks, sdc, constrained and exceptions pass; `clk` port skew 23.4 ps at SS (at most 47.2) | fa5be3c, make-signoff-2 | met |
| coverage of the RTL by the bench | 90% of lines and branches | lines 99.6%, branches 98.9% | fa5be3c, make-signoff-2 | met |
| mutants | 85%, control 70% | 26 of 30, control 18 of 20 | fa5be3c, make-signoff-2 | met |
| power on the workload | no limit; recorded | 237.9 mW at TT | fa5be3c, make-signoff-2 | estimate: SRAMs at 2 mW each |
| placed netlist equal to the RTL | proof | equivalent, scan held off | 595c5f8, CI `equiv-top` | met |

Flat timing across the hierarchy (`make checks-timing`, the top's netlist with each `lsc_crc` copy's
netlist and parasitics) meets every mode at both corners: func setup +26.4 ps at SS and hold +9.7 ps at
FF. Clock insertion at the top (`make checks-clock`): `clk` 291 to 390 ps at SS (mean 348 ps), 177 to
242 ps at FF, `hclk` 131 to 135 ps at SS. Core utilization after routing is 55.7% (cells 10,946 um2,
macros 9,911 um2). These figures come from `make -k checks` in run make-signoff-2 (commit fa5be3c;
the same on the build of make-signoff-1, `runs/checks.rst`), whose reset X check, on the RTL and the
synthesized netlists, passes too.

## RTL freeze

The RTL is frozen at commit ea117e1. At 32 snoop entries the top has 46,882 cells before scan and
about 16,900 scan flops after it, and with the 22 SRAMs (5,712 um2) and three CRC blocks (4,199 um2)
the cells and macros take about 18,750 um2. At 50% utilization and 1.8:1 with the long edges north and
south that gives a core of 259.5 x 144.2 um (37,418 um2) and a die of 261.7 x 146.3 um (38,295 um2).
From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Known limitations

* 19 pins at the top miss the slew limit at SS (3 at TT, 2 at FF), on nets that cross the line-buffer
  SRAMs, where only M6 runs east to west, and that the router leads round. The floorplan needs room to
  cross the SRAM block (`runs/top_09_slew_eco.rst`).
* The 31 `clk` scan chains hold 539 to 541 flops against the specification's 500: the 16,974 scan
  flops at 32 snoop entries need 34 chains, and the port list gives 32 scan ports.
* Same-cycle snoop DAT pairs leave without the readout CRC check, because the mux that fed them to
  `u_crc_buf` made the top unroutable (run record top_07).
* A receiver that grants a single RSP or DAT credit stops that channel, because one credit is kept for
  ready snoop entries. The integration notes ask for at least two, and 13 for full rate.
* The layout reads copies of the SRAM abstracts whose M4 supply stripes end 148 nm from the macro
  edges, because the kit's stripes, 24 nm from the signal pins, leave no access to them.
* Two mutants of the control logic and four of the first draw survive, each explained in the test plan.

## Using the repository

The project needs the machine's `signoff` command (the sign-off of every level), the design tools
listed in `tools/README.rst` (synthesis, place and route, simulation and equivalence; every call to
them is in `tools/`), Verilator, OpenROAD, KLayout, Debian's `rumur` for the models and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the landing checks: the test command that CI runs |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models of the snoop table (outside CI) |
| `make crc-gds`, `make top-gds` | a level from RTL to GDS; stages restart from the first whose inputs changed |
| `make checks` | the own checks on the final databases: scan shift, reset X check, flat timing, Vt mix, clocks, gate-level BIST |
| `make signoff` | both levels from a clean build to GDS, sign-off of each, the own checks and the hand-off |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the BIST and scan description |

The documents are in `doc/`: the specification with its floorplan and clocking, the interface, the
integration notes, the design review, the test plan, the models and the BIST and scan description.
