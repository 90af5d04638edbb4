# Hacksaw-LSC

Hacksaw-LSC is the lockstep comparator of a CPU cluster pair in an automotive ADAS SoC. It holds the
leading copy's CHI traffic (REQ, RSP and DAT channels with credits) until the trailing copy produces the
same flits up to 120 cycles later, compares every pair, sends one checked copy to the interconnect and
reports every disagreement, timeout and protocol error to the safety manager. Snoop responses are
paired in a table indexed by transaction ID, and their 512-bit lines are compared by CRC-32. The block
owns memory BIST and scan for its 22 SRAM macros, and carries the system cache's fill bus across its
east half. It is built in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level with one hardened
partition, the CRC-32 tree `lsc_crc`, placed three times.

![Floorplan of the final top level](runs/hacksaw_lsc_floorplan.png)

The final top (261.7 x 146.3 um die, run make-signoff-5, whose picture is byte for byte that of
make-signoff-4), drawn from its DEF without routing: the 22
SRAMs in light blue, the three `lsc_crc` blocks in pink (`u_crc_lead` and `u_crc_trail` at the west
edge, `u_crc_buf` at the north-east corner), the placed cells in grey, and the pins as a coloured line
on their edge: leading copy green (north), trailing copy purple (south), outbound port orange (east),
fill bus blue (north-east and south-east), and AHB, clocks, resets, test, BIST and fault red (west).
The twelve FIFO macros stand in two rows of pairs in the middle, the line buffer in one row along the
south edge, and the payload and CRC table pair beside `u_crc_buf`. The routed picture is
`runs/hacksaw_lsc.png`; the floorplan and its congestion maps are in `runs/top_11_floorplan.rst`.

![Floorplan of the 128-entry derivative](runs/hacksaw_lsc_128_floorplan.png)

The derivative `hacksaw_lsc_128` (270.5 x 151.2 um die, run d128-new-8 of release 1.5) drawn the same
way: the released arrangement re-derived for 22 macros of 8.36 x 33.6 um, with the list of ready
entries fenced beside the readout in the band east of the FIFO columns, and `u_crc_lead` and
`u_crc_trail` at the core's west edge. Its routed picture is `runs/hacksaw_lsc_128.png` and its
congestion map at global route `runs/d128_06_congestion.png`.

## Status

**Release 1.5 mends two faults of release 1.4 in the released block and, where it has them, in the
derivative. At two receiver credits the outbound pool gave its last RSP or DAT credit to the
trailing copy while a trailing snoop flit was on its way to its entry, so a leading later arrival 1
or 2 cycles behind left after 11 cycles instead of 7; the pool now keeps that credit
(`eco/admission_reserve.patch`). The second ECO's two settle registers now stand on a scan chain.
The released block takes both as a third functional ECO on release 1.4's layout
(`hacksaw_lsc-eco3`), and the derivative `hacksaw_lsc_128` takes the reserve mend by a new run of
its flow, with every pin where release 1.4 put it. One `make signoff` with `--release` from a fresh
clone of commit 9cd0c5b (run make-signoff-13, 133 minutes, exit 0) gave SIGNOFF PASS for `lsc_crc`
(27 checks), `hacksaw_lsc-eco3` (31) and `hacksaw_lsc_128` (30), with every recorded figure
compared, and the own checks and hand-off of both blocks passed in the same run
(`runs/top_18_make_signoff_1_5.rst`). Passing DRC draws have judged every window of the derivative
(448 of 448), and every window of the released layout that differs from release 1.2's (366 of its
405 windows; the other 39 equal release 1.2's, whose draws judged every window). `signoff/pending`
no longer exists.** The development runs hacksaw_lsc_eco3-2 and hacksaw_lsc_128-8 (commit a1f74cf,
`runs/top_17_reserve_scan_eco.rst`, `runs/d128_06_admission_reserve.rst`) gave the same figures.

**Release 1.4 mends three faults of the released function in the released block and in the
derivative. The released block takes them as a second functional ECO on the layout of release 1.2,
and the changed layout `hacksaw_lsc-eco2` is signed off: SIGNOFF PASS, 30 checks (run
hacksaw_lsc_eco2-20 at commit 6fe0ae2, `signoff/hacksaw_lsc_eco2.toml`). The derivative
`hacksaw_lsc_128` takes them by a new run of its flow, with every pin where release 1.3 put it:
SIGNOFF PASS, 29 checks (run hacksaw_lsc_128-7 at commit 5362092). One `make signoff` with
`--release` from a fresh clone of commit 69cecad (run make-signoff-12, 117 minutes, exit 0) then
gave SIGNOFF PASS for `lsc_crc` (27 checks), `hacksaw_lsc-eco2` (31) and `hacksaw_lsc_128` (30),
with every recorded figure compared, and the own checks and hand-off of both blocks passed in the
same run.** A snoop data later arrival on
the other copy's RSP first arrival now raises the snoop header mismatch alone, an outbound receiver
that grants a single credit on any channel carries traffic, and a reset of one clock domain alone no
longer tears a word that crosses to the other (`eco/port_faults.patch`,
`runs/top_15_port_faults_eco.rst`, `runs/d128_05_port_faults.rst`). No set of DRC draws judged
every window of release 1.4's two layouts (section Release 1.4 below); release 1.5 replaces both.

**Release 1.3, the derivative `hacksaw_lsc_128` with 128 snoop entries in its own outline, is built
and signed off with the released block in one run: `make signoff` with `--release` from a fresh
clone (run make-signoff-11, commit bd74c87) gave SIGNOFF PASS for `lsc_crc`, the frozen top, the ECO
and `hacksaw_lsc_128`**, and the own checks and hand-off of the ECO and of the derivative passed in
the same run. Passing sign-off DRC draws have judged every window of the ECO's layout (405 of 405)
and of the derivative's (448 of 448). Release 1.3 meets every bar that it set. The
derivative's snoop rate at 120 cycles of skew is 1,000 per 1,000 cycles on RSP and on snoop data.
The released block of release 1.2 is unchanged and rebuilt byte for byte.

**Release 1.2 is signed off at every level: `lsc_crc`, the frozen top of release 1.1 and the ECO
on it, which is the released layout.** It takes two avoidable macro accesses out of the signed-off
top of release 1.1 as a functional ECO (`eco/`, `runs/top_14_snoop_access_eco.rst`): the snoop CRC
macro is no longer read for RSP entries, and the line buffer is neither written nor read while the
block is quiet. `rtl/` and the flow scripts stay as released in 1.1, `make eco-src` applies
`eco/snoop_access.patch` to a copy, and `make eco-layout` changes the frozen top's routed database
by script.

* One `make signoff` from a fresh clone of commit b9065f8 with an empty build folder (run
  make-signoff-8, 97 minutes, exit 0) gave SIGNOFF PASS for `lsc_crc` (27 checks), the frozen top
  `hacksaw_lsc` (30 checks, its record compared with make-signoff-5's rows) and the ECO
  `hacksaw_lsc-eco` (31 checks, record compared with the rows of commit 8b81c7a); `make -k checks`
  and `make handoff` passed on the ECO's database. Its three final DEFs equal those of
  make-signoff-7 (commit 865952b, whose design, flow, ECO and sign-off files are the same) and
  make-signoff-6 (commit f65aa6c), and so does every sign-off figure but the RTL simulation's run
  time and the frozen top's mutant score, whose proof of mutant 28 depends on the machine's load
  (Known limitations).
* `signoff run --release` (run release-5, commit 49be5aa, on make-signoff-8's build): SIGNOFF PASS
  for all three. Release-4 (commit 8b81c7a, on a build with make-signoff-6's DEFs) had passed too.
* Sign-off's DRC samples 81 of the top's 405 windows a run. Nine draws on the ECO's GDS (the default
  and seeds 2 to 9) together judged all 36 windows where its GDS differs from the frozen top's
  (`make eco-windows`), and every draw passed.
* ECO run eco-2 (commit f65aa6c): 19 cells added, 4 repair buffers removed, no start cell moved or
  resized, 85 nets rerouted in sign-off's count; sign-off timing of the ECO: setup +17.3 ps at SS
  and hold +6.0 ps at FF, against +18.4 and +6.0 ps on the frozen top.
* The released layout's changes are drawn in `runs/hacksaw_lsc_eco_cells.png` below (`make
  eco-cells-image`, from make-signoff-6's DEFs): the ECO's 19 cells in red, the 4 removed buffers in
  blue. Its routed picture is `runs/hacksaw_lsc_eco.png` and its floorplan picture
  `runs/hacksaw_lsc_eco_floorplan.png` (`make eco-image`).

![Cells that the ECO added and removed](runs/hacksaw_lsc_eco_cells.png)

Release 1.1 stays signed off at both levels: one `make signoff` from a fresh clone (run
make-signoff-5, commit 117f770, `runs/top_13_release_1_1.rst`) gave SIGNOFF PASS for `lsc_crc` and
`hacksaw_lsc`, and `--release` passed on both (run release-3). Make-signoff-6 rebuilt it from
release 1.2's clone with the same figures: its sign-off record check passed on every figure.

## Release 1.5: third functional ECO of the released layout

`eco/admission_reserve.patch` applies on top of the two earlier patches to a copy of `rtl/`, `tb/`
and `sim/` (`make eco3-src`). `make eco3-layout` first joins the second ECO's `settle[3]` and
`settle[2]` to chain_12 on release 1.4's routed database (`eco/scan_join.tcl`: scan flops in place,
between two collar flops of the same ungated `clk` branch, so no lockup latch), then puts the
functional patch on it by the same ECO stage, in `build/eco3`. `rtl/`, the frozen top's scripts and
the first two ECOs are unchanged; the second ECO's final DEF is still 55c0106e.... The faults, the
tests and the runs are in `runs/top_17_reserve_scan_eco.rst`.

![Cells that the third ECO added and removed](runs/hacksaw_lsc_eco3_cells.png)

The third ECO's cells in red, the second ECO's grant cells that it swept in blue and the two settle
registers, which changed master, in orange (`settle[2]` lies under the hold buffers of its chain hop
in the west; `make eco3-cells-image`, run eco3-1). Its routed picture is
`runs/hacksaw_lsc_eco3.png`.

| target (specification) | limit | `hacksaw_lsc-eco3` measured | commit, run | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: frozen 7 of 7 against release 1.4's DEF (the two settle registers resized, `settle[3]` moved 0.27 um, the second ECO's 126 grant cells removed), equiv and rtl, goals 8 of 8, bench 16 of 16, gatesim 24 of 24, drc (default draw), lvs; a run with `--record`, which wrote its rows of `runs/signoff.csv`. From a fresh clone with `--release`: SIGNOFF PASS, 31 checks, lock and record 35 of 35 among them, every figure the same | a1f74cf, hacksaw_lsc_eco3-2; 9cd0c5b, make-signoff-13 | met |
| setup, func and bist | no negative slack at 0.943 ns | SS +16.5 ps, TT +128.3 ps, FF +188.3 ps; shift SS +688.0 ps | a1f74cf, hacksaw_lsc_eco3-2 | met |
| hold, uncertainty 8 ps | no negative slack | FF +6.0 ps, TT +10.1 ps, SS +18.1 ps in every mode | a1f74cf, hacksaw_lsc_eco3-2 | met |
| snoop latency (section Snoop path) | 7 cycles after the later copy without contention | leading copy 1 and 2 cycles behind a trailing first arrival, RSP and snoop data: 7 cycles at two and three receiver credits, 11 at one, where the only credit travels with the first arrival (run latency; on release 1.4's RTL the run fails with 11 cycles at two) | a1f74cf, hacksaw_lsc_eco3-2 bench | met |
| full scan (section Scan and clock gating) | every flop but the two reset synchronizer flops on a chain of at most 500 | 40 chains, 15,951 flops; chain_12 404 flops with `settle[3]` and `settle[2]`, no lockup latch added; shift passes 96 bits through all 40 (`make -k checks`) | a1f74cf, checks-eco3-2 | met |
| throughput, snoop rates, latencies | as release 1.4 | every bench figure equals the second ECO's sign-off run | a1f74cf, hacksaw_lsc_eco3-2 bench | met |
| ECO size | goals of the configuration | 131 cells added (at most 300), 126 removed, 574 nets rerouted in sign-off's count (at most 600) | a1f74cf, hacksaw_lsc_eco3-2 | met |
| static IR drop, 2 mW per SRAM | 2.5% at the top | 2.12% | a1f74cf, hacksaw_lsc_eco3-2 | met (estimate: SRAMs have a typical view only) |
| power on the workload | recorded | 233.9 mW at TT | a1f74cf, hacksaw_lsc_eco3-2 | estimate |
| mutants | 85% of 30, 70% of control | 93.3% (28 of 30, survivors 13 and 28 as on the released RTL), control 95.0% (105 survives, see Known limitations) | a1f74cf, hacksaw_lsc_eco3-2 | met |
| own checks and hand-off | every check passes | `make -k checks` 10 of 10: scan shift through 40 chains, reset X check (RTL, synthesized), flat timing (func +12.7 ps setup at SS, +6.5 ps hold at FF), Vt 0% SLVT of 72,707 cells, clocks, gate-level BIST with and without a forced fault on both netlists, macro paths on both netlists, mutant equivalence; `make handoff` four checks pass (read-back func +16.9 ps setup at SS, +6.0 ps hold at FF), after the test description took the new chain lengths, which its document check compares. The same in make-signoff-13 | a1f74cf, checks-eco3-2 (in the sign-off run's build); 9cd0c5b, make-signoff-13 | met |
| DRC over the changed windows | every window that differs from release 1.4 judged by a passing draw | 71 of the 405 windows differ (`make eco3-windows`), and passing draws drew all 71: the sign-off run's default and 17 seeds (`make drc-draws-eco3`: 2 to 11, then 7 seeds picked for the last 12 windows). Four more seeds drew the 9 windows that the second ECO had changed and no draw had judged. Every draw passed. Over the whole die `make drc-union-eco3` counts 366 of 405, with the second ECO's default draw for equal windows; the other 39 equal release 1.2's layout | a1f74cf, hacksaw_lsc_eco3-2 and drc-eco3-seed-2 to -19 (`runs/top_17_reserve_scan_eco.rst`); the four seeds with make-signoff-13 (`runs/top_18_make_signoff_1_5.rst`) | met |
| CI | every step passes | 19 of 19 in a fresh clone with an empty HOME, 972 s, the third ECO's function, handshake and early steps among them (19 of 19 at 4702894 before) | dcb8ca8, ci-dcb8ca8 | met |

### The derivative at release 1.5

`make d128-src` now applies `eco/admission_reserve.patch` after the two earlier patches, and the
derivative's flow lays it out again from synthesis with release 1.4's floorplan (run d128-new-8,
`runs/d128_06_admission_reserve.rst`). Its settle registers were on scan chains already, since its
flow inserts scan after synthesis. Global route left 14,353 tracks of overflow on the adjusted
capacity (d128-new-7: 4,943), every edge with free tracks and the hottest gcell at 120%, and
detailed routing ended with no violation (`runs/d128_06_congestion.png`). The outline and the PINS
section of the DEF are byte for byte release 1.4's.

| target (specification) | limit | `hacksaw_lsc_128` measured | commit, run | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock, levels, goals 8 of 8, bench 16 of 16, gatesim 24 of 24, equiv, rtl, drc default draw, lvs among them); a run with `--record`, which wrote its rows of `runs/signoff.csv`. From a fresh clone with `--release`: SIGNOFF PASS, 30 checks, record 34 of 34 among them, every figure the same | a1f74cf, hacksaw_lsc_128-8; 9cd0c5b, make-signoff-13 | met |
| setup, func and bist | no negative slack at 0.943 ns | SS +25.3 ps, TT +128.6 ps, FF +187.9 ps; shift SS +676.5 ps | a1f74cf, hacksaw_lsc_128-8 | met |
| hold, uncertainty 8 ps | no negative slack | FF +6.2 ps (shift +6.8 ps), TT +14.3 ps, SS +27.4 ps | a1f74cf, hacksaw_lsc_128-8 | met |
| snoop latency (section Snoop path) | 7 cycles after the later copy without contention | leading copy 1 and 2 cycles behind a trailing first arrival, RSP and snoop data: 7 cycles at two and three receiver credits, 11 at one | a1f74cf, hacksaw_lsc_128-8 bench | met |
| throughput, snoop rates, latencies | as release 1.4 | 1,000 per 1,000 cycles on REQ, DAT and RSP, and on RSP and snoop data at 120 cycles of skew; ordered latency 6, snoop latency 7, BIST 1,288 cycles | a1f74cf, hacksaw_lsc_128-8 bench | met |
| macro access rule | no CRC read of an RSP row, no line buffer access while quiet | 0 and 0 in every run | a1f74cf, hacksaw_lsc_128-8 | met |
| die area | at most 46,300 um2 | 40,897 um2, as release 1.3 | a1f74cf, hacksaw_lsc_128-8 | met |
| static IR drop, 2 mW per SRAM | 2.5% at the top | 1.79% | a1f74cf, hacksaw_lsc_128-8 | met (estimate: SRAMs have a typical view only) |
| power on the workload | recorded | 237.7 mW at TT, 180.1 mW of it in the macros and CRC blocks | a1f74cf, hacksaw_lsc_128-8 | estimate |
| clocks | port skew and clock slew | `clk` latency 338.6 ps, port skew 33.1 ps, clock slew 29.8 ps at TT | a1f74cf, hacksaw_lsc_128-8 | met |
| mutants | 85% of 30, 70% of control | 96.7% (29 of 30, mutant 13 survives as on the released RTL), control 95% (mutant 105 survives: see Known limitations) | a1f74cf, hacksaw_lsc_128-8 | met |
| own checks and hand-off | every check passes | `make d128-checks` 10 of 10: scan shift through 40 chains (39 `clk` chains of 457 to 498 flops, `hclk` chain 224, 18,841 flops), reset X check (RTL, synthesized), flat timing (func +22.2 ps setup at SS, +6.5 ps hold at FF), Vt 0% SLVT of 89,387 cells, clocks, gate-level BIST with and without a forced fault on both netlists, macro paths on both netlists, mutant equivalence, floorplan 10 of 10 (52.3% on the placed database); `make d128-handoff` four checks pass (read-back func +25.1 ps setup at SS, +6.2 ps hold at FF). The same in make-signoff-13 | a1f74cf, checks-d128-8 (in the sign-off run's build); 9cd0c5b, make-signoff-13 | met |
| DRC, every window judged by a passing draw | all 448 windows, every one changed from release 1.4 | 448 of 448 by 26 passing draws: the sign-off run's default, seeds 2 and 3, twelve seeds picked from the window files of started draws, five more picked so, and six picked by the sampler's hash draw for the last 12 windows, each seen to draw its windows before it ran in full (`make drc-draws-d128`, `make drc-union-d128`); every draw passed | 9cd0c5b, make-signoff-13's default draw and `make drc-union-d128` on its GDS, with the draws of `make drc-draws-d128` (`runs/top_18_make_signoff_1_5.rst`) | met |

## Release 1.4: second functional ECO of the released layout

`eco/port_faults.patch` applies on top of `eco/snoop_access.patch` to a copy of `rtl/`, `tb/` and
`sim/` (`make eco2-src`), and `make eco2-layout` changes the first ECO's routed database, which is
release 1.2's layout, in `build/eco2`. `rtl/`, the frozen top's scripts and the first ECO are
unchanged, and the first ECO's final DEF is still d2b7924f...4fa176a30. The mends, the tests that
fail on the released function and pass on the patched one, and the ECO's runs are in
`runs/top_15_port_faults_eco.rst`.

![Cells that the second ECO added and removed](runs/hacksaw_lsc_eco2_cells.png)

The second ECO's cells in red and the gates that it swept in blue (`make eco2-cells-image`, run
eco2-20). Its routed picture is `runs/hacksaw_lsc_eco2.png`.

| target (specification) | limit | `hacksaw_lsc-eco2` measured | commit, run | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: frozen 7 of 7 (no start cell moved or resized), equiv and rtl, goals, bench 16 of 16, gatesim 24 of 24, drc (default draw), lvs. Commit 4beb914 adds two bench checks after it: bench 16 of 16 again (run eco2-bench22, `--only bench`) and mutants as below; no other check reads the bench | 6fe0ae2, hacksaw_lsc_eco2-20 (a run with `--record`, which wrote its rows of `runs/signoff.csv`) | met |
| setup, func and bist | no negative slack at 0.943 ns | SS +17.2 ps, TT +127.9 ps, FF +188.5 ps; shift SS +688.0 ps | 6fe0ae2, hacksaw_lsc_eco2-20 | met |
| hold, uncertainty 8 ps | no negative slack | FF +6.0 ps, TT +10.1 ps, SS +18.1 ps in every mode | 6fe0ae2, hacksaw_lsc_eco2-20 | met |
| a cross-channel snoop pair | snoop header mismatch alone | `FAULT_STATUS` 0x004 with `CTRL` 0x01C and `FAULT_COUNT` 1 unmasked, in all six orders (run faults) | 6fe0ae2, hacksaw_lsc_eco2-20 bench | met |
| a receiver with one credit per channel | every flit leaves | 20 REQ, 20 write data, 6 SnpResp and 6 SnpRespData from each copy leave (run credits); snoop_cases and resets run at one credit per channel | 6fe0ae2, hacksaw_lsc_eco2-20 bench | met |
| a source reset of one domain alone | no torn crossing word | unit bench: 3,908 trials, 36,704 loads, none torn, none settling, held word never changed while unacknowledged | a7be50a, CI step eco2-handshake | met |
| throughput, snoop rates, latencies | as released, at 13 or more credits | every bench figure equals the first ECO's recorded rows; snoop latency 7 cycles with the leading copy 1 to 3 cycles behind | 6fe0ae2, hacksaw_lsc_eco2-20 bench | met |
| ECO size | goals of the configuration | 506 cells added (at most 1,000), 113 removed, 1,771 nets rerouted in sign-off's count (at most 2,000) | 6fe0ae2, hacksaw_lsc_eco2-20 | met |
| static IR drop, 2 mW per SRAM | 2.5% at the top | 2.12% | 6fe0ae2, hacksaw_lsc_eco2-20 | met (estimate: SRAMs have a typical view only) |
| power on the workload | recorded | 233.9 mW at TT | 6fe0ae2, hacksaw_lsc_eco2-20 | estimate |
| mutants | 85% of 30, 70% of control | 90.0%, control 95.0% in the sign-off run; 93.3% (28 of 30, survivors 13 and 28 as on the released RTL), control 95.0% with the latency check at three credits | 6fe0ae2, hacksaw_lsc_eco2-20; 4beb914, eco2-mutants22 (`--only mutants`) | met |
| own checks and hand-off | every check passes | `make -k checks` 10 of 10: scan shift through 40 chains, reset X check (RTL, synthesized), flat timing (func +10.9 ps setup at SS, +6.5 ps hold at FF), Vt 0% SLVT of 72,702 cells, clocks, gate-level BIST with and without a forced fault on both netlists, macro paths on both netlists, mutant equivalence; `make handoff` four checks pass (read-back func +17.3 ps setup at SS, +6.0 ps hold at FF) | 6fe0ae2, checks-eco2-20 (in the sign-off run's build) | met |
| CI | every step passes | 17 of 17 in a fresh clone with an empty HOME, 812 s, the derivative's function and handshake steps among them (16 of 16 at a7be50a, 757 s) | 324d7b6, ci-324d7b6 | met |

### The derivative at release 1.4

`make d128-src` now applies `eco/port_faults.patch` after `eco/snoop_access.patch`, and the
derivative's flow lays it out again from synthesis (`runs/d128_05_port_faults.rst`). With release
1.3's floorplan the new netlist failed global route at the south-east corner of `u_crc_lead`, where
one 2.16 um gap separated the block from the first FIFO column; run d128-new-7 moves `u_crc_lead` and
`u_crc_trail` 2.16 um west, to the core's edge, and routes with 4,943 tracks of global overflow
(release 1.3: 7,953) and no router violation. The FIFO columns, the outline and every pin stay where
release 1.3 put them (the pin table of the integration notes is unchanged). The routed repair now
ends with up to two setup rounds on the extracted wires.

| target (specification) | limit | `hacksaw_lsc_128` measured | commit, run | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock, levels, goals 8 of 8, bench 16 of 16, gatesim 24 of 24, equiv, rtl, drc default draw, lvs among them); a run with `--record`, which wrote its rows of `runs/signoff.csv` | 5362092, hacksaw_lsc_128-7 | met |
| setup, func and bist | no negative slack at 0.943 ns | SS +21.3 ps, TT +123.5 ps, FF +181.3 ps; shift SS +682.5 ps | 5362092, hacksaw_lsc_128-7 | met |
| hold, uncertainty 8 ps | no negative slack | FF +9.7 ps, TT +13.4 ps, SS +18.8 ps; shift and bist FF +9.7 ps | 5362092, hacksaw_lsc_128-7 | met |
| the three mends | as for the released block | runs faults and credits, and snoop_cases and resets at one credit per channel, pass at 128 entries; the handshake's unit bench passes on the derivative's module (3,908 trials, 36,704 loads, none torn) | 5362092, hacksaw_lsc_128-7 bench; CI step derivative-handshake | met |
| throughput, snoop rates, latencies | as release 1.3 | 1,000 per 1,000 cycles on REQ, DAT and RSP, and on RSP and snoop data at 120 cycles of skew; ordered latency 6, snoop latency 7, BIST 1,288 cycles | 5362092, hacksaw_lsc_128-7 bench | met |
| macro access rule | no CRC read of an RSP row, no line buffer access while quiet | 0 and 0 in every run | 5362092, hacksaw_lsc_128-7 | met |
| die area | at most 46,300 um2 | 40,897 um2, as release 1.3 | 5362092, hacksaw_lsc_128-7 | met |
| static IR drop, 2 mW per SRAM | 2.5% at the top | 1.79% | 5362092, hacksaw_lsc_128-7 | met (estimate: SRAMs have a typical view only) |
| power on the workload | recorded | 237.1 mW at TT, 180.1 mW of it in the macros and CRC blocks | 5362092, hacksaw_lsc_128-7 | estimate |
| clocks | port skew and clock slew | `clk` latency 332.3 ps, port skew 41.1 ps, clock slew 41.2 ps at TT | 5362092, hacksaw_lsc_128-7 | met |
| mutants | 85% of 30, 70% of control | 96.7% (29 of 30, mutant 13 survives as on the released RTL), control 95% (mutant 106 survives: see Known limitations; 98 proved equivalent) | 5362092, hacksaw_lsc_128-7 | met |
| own checks and hand-off | every check passes | `make d128-checks` 10 of 10: scan shift through 40 chains (39 `clk` chains of 477 to 478 flops, `hclk` chain 224), reset X check (RTL, synthesized), flat timing (func +19.7 ps setup at SS, +10.0 ps hold at FF), Vt 0% SLVT of 88,538 cells, clocks, gate-level BIST with and without a forced fault on both netlists, macro paths on both netlists, mutant equivalence, floorplan 10 of 10 (52.3% on the placed database); `make d128-handoff` four checks pass (read-back func +20.1 ps setup at SS, +9.7 ps hold at FF) | 5362092, checks-d128-7 (in the sign-off run's build) | met |

Run make-signoff-12 (`runs/top_16_make_signoff_1_4.rst`): `make signoff SIGNOFF_FLAGS="--release
-j 12"` from a fresh clone of commit 69cecad with an empty build folder, 117 minutes, exit 0. It
rebuilt every layout byte for byte (final DEFs of `lsc_crc` 0cf0ddbb..., frozen top 404b4c58...,
first ECO d2b7924f..., second ECO 55c0106e..., derivative b96d70a9...), and gave SIGNOFF PASS with
`--release` for `lsc_crc` (27 checks), the second ECO (31: setup SS +17.2 ps, hold FF +6.0 ps,
mutants 96.7%, control 95%, record 35 of 35) and the derivative (30: every figure as in
hacksaw_lsc_128-7, record 34 of 34). `make -k checks`, `make d128-checks` (10 of 10 each), `make
handoff` and `make d128-handoff` (four checks each) passed in the same run.

Left open at release 1.4, whose layouts release 1.5 replaces: the second
ECO's GDS differs from release 1.2's in 176 of 405 DRC windows and the derivative's from release
1.3's in all 448. The second ECO's windows have only its sign-off run's default draw (81); the
derivative's 21 passing draws (its default and the 20 seeds that `make drc-draws-d128` named at
commit cc60abf, run on that layout) judged 439 of its 448 windows (`make drc-union-d128` at cc60abf).

## Release 1.3: the 128-entry derivative

`hacksaw_lsc_128` is the released function (at release 1.3, `rtl/` with the release 1.2 patch; release
1.4 adds its second patch and lays it out again, section Release 1.4) with `SNOOP_ENTRIES` = 128, laid out in its own outline and signed off as its own level (`signoff/hacksaw_lsc_128.toml`,
which includes its locked limits unchanged). `make d128-src` writes its source to `build/d128/src`,
`flow/hacksaw_lsc_128/` lays it out, and the specification (section Derivative with 128 snoop
entries), the integration notes (same section), the design review (rows 19 to 24), the test plan and
`doc/test_128.rst` describe it. `rtl/`, `eco/` and the released flow scripts did not change. Records:
`runs/d128_01_synthesis_outline.rst`, `runs/d128_02_placement.rst`, `runs/d128_03_signoff.rst`.

Runs (`runs/d128_04_release.rst`):

* make-signoff-11: one `make signoff SIGNOFF_FLAGS="--release -j 12"` from a fresh clone of commit
  bd74c87 with an empty build folder, 133 minutes, exit 0: SIGNOFF PASS with `--release` for
  `lsc_crc` (27 checks), the frozen top `hacksaw_lsc` (30), the ECO `hacksaw_lsc-eco` (31) and
  `hacksaw_lsc_128` (30, record compared with its recorded rows). `make -k checks` on the ECO and
  `make d128-checks` passed 10 of 10 each, and `make handoff` and `make d128-handoff` passed their
  four checks each. The final DEFs of `lsc_crc`, the frozen top and the ECO equal make-signoff-8's
  (0cf0ddbb...bc539e, 404b4c58...0fcbb47, d2b7924f...4fa176a30), and the derivative's equals
  make-signoff-9's (9d8f33ad...1b032e).
* Before it, make-signoff-9 (commit 5b2b331) and make-signoff-10 (commit bab1a21) lost the frozen
  top's and the derivative's sign-off runs to the kernel's out-of-memory killer: `make signoff` ran
  them side by side, each sizes its steps to the whole machine, and other work ran beside them. Since
  commit bd74c87 the three top-level sign-off runs go one after another. In make-signoff-9's build the
  two were run again by hand and passed (the derivative on a run with `--record`, which wrote its rows
  of `runs/signoff.csv`; `runs/d128_03_signoff.rst`).
* CI: `.ci/run` in a fresh clone with an empty HOME passed 11 of 11 at commit 336fa67 in 434 s
  (lock, design and bench of the derivative among them).

Every sign-off figure of make-signoff-11 equals make-signoff-9's but the RTL simulation's run time.

| target (specification) | limit | `hacksaw_lsc_128` measured | commit, run | status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `--release` (lock, levels, goals 8 of 8, record 34 of 34 among them) | bd74c87, make-signoff-11 | met |
| setup, func and bist | no negative slack at 0.943 ns | SS +12.4 ps, TT +128.8 ps, FF +187.5 ps; shift SS +674.0 ps | bd74c87, make-signoff-11 | met |
| hold, uncertainty 8 ps | no negative slack | FF +8.7 ps, TT +16.0 ps, SS +28.5 ps; shift FF +8.7 ps; bist FF +8.7 ps | bd74c87, make-signoff-11 | met |
| die area | at most 46,300 um2, 1.8:1 | 40,897 um2 (270.486 x 151.2 um), core 268.33 x 149.04 um from 50% of the cells after scan and the macros of run d128-synth-1 | bd74c87, make-signoff-11 | met |
| REQ, DAT, RSP throughput | 1,000 per 1,000 cycles each | 1,000, 1,000, 1,000 | bd74c87, make-signoff-11 bench | met |
| snoop rate at 120 cycles of skew, RSP (run skew120) | 1,000 per 1,000 cycles | 1000, each index used again 2 cycles after its checked response left (sequential TxnIDs, L = 2; the interface allows L = 1, which the reuse cases of run snoop_cases use) | bd74c87, make-signoff-11 bench | met |
| snoop data rate at 120 cycles of skew (run skew120_dat) | 1,000 per 1,000 cycles | 1000, same reuse condition | bd74c87, make-signoff-11 bench | met |
| macro access rule | no CRC read of an RSP row, no line buffer access while quiet | 0 and 0 in every run, on the RTL and both netlists | bd74c87, make-signoff-11 | met |
| scan chains | at most 500 flops | 39 `clk` chains of 477 to 478 flops, one `hclk` chain of 224; 18,839 scan flops; shift passes through all 40 | bd74c87, make-signoff-11 (`make d128-checks`) | met |
| select paths (run d128-flow-9, flow's extraction, SS) | no negative slack | admission decision +19.9 ps, ready pick +53.3, timeout scan +55.6, pairing to the macros +95.5, line buffer to `u_crc_buf` +45.4, port registers to `u_crc_lead` +23.9 and to `u_crc_trail` +74.7 | 49a0355, d128-flow-9 (`make d128-select`) | met |
| static IR drop, 2 mW per SRAM | 2.5% at the top | 1.76% | bd74c87, make-signoff-11 | met (estimate: SRAMs have a typical view only) |
| power on the workload | recorded | 237.0 mW at TT, 180.1 mW of it in the macros and CRC blocks | bd74c87, make-signoff-11 | estimate |
| clocks | port skew and clock slew | `clk` latency 308.0 ps, port skew 22.0 ps, clock slew 36.5 ps at TT | bd74c87, make-signoff-11 | met |
| mutants | 85% of 30, 70% of control | 93.3%, control 100%; survivors 12 and 13 as on the released RTL | bd74c87, make-signoff-11 | met |
| Vt mix | SLVT at most 28% | 0% of 87,169 cells (all LVT) | bd74c87, make-signoff-11 (`make d128-checks`) | met |
| gate-level BIST | all 22 macros pass, a forced fault flagged | both netlists pass clean and flag macro 13 alone | bd74c87, make-signoff-11 (`make d128-checks`) | met |
| floorplan check on the placed database | 50% within 5 points | 52.3%; 10 of 10 items | bd74c87, make-signoff-11 (`make d128-checks`) | met |
| DRC, every window judged by a passing draw | all 448 windows | 448 of 448, by 20 passing draws (make-signoff-11's default, seeds 2, 3 and seventeen chosen seeds) | 336fa67, `make drc-union-d128` on make-signoff-11's GDS (`runs/d128_04_release.rst`) | met |

The released block's DRC: 33 passing draws on the ECO's GDS (make-signoff-11's default, seeds 2 to
21 and twelve chosen seeds) judged all 405 windows (`make drc-union-eco` at commit 336fa67, on
make-signoff-11's GDS). The seeds beyond 21 were chosen by evaluating the sampler's rule, which
sign-off's source states, outside the repository (`runs/d128_04_release.rst`).

No item of release 1.3 is open; `signoff/pending` no longer exists.

## Releases

| version | commit | what changed | `lsc_crc` | `hacksaw_lsc` | runs |
|---|---|---|---|---|---|
| 1.0 | 769ad7e, built as f98ada2 | floorplan for slew, 40 scan chains, same-cycle snoop pairs through the line buffer and the readout CRC, macro path check | SIGNOFF PASS; `--release` PASS | SIGNOFF OPEN on mutants (25 of 30, listed as a `tool:` row); `--release` FAIL on mutants alone | make-signoff-4, release-2 (`runs/top_12_release.rst`) |
| 1.1 | a6b153a, built as 117f770 | macro access rule in the specification; SRAM models that count accesses and hold a stuck cell; bench checks of the rule in every run and BIST runs with stuck cells; no RTL, constraint or layout change | SIGNOFF PASS; `--release` PASS | SIGNOFF PASS; `--release` PASS | make-signoff-5, release-3 (`runs/top_13_release_1_1.rst`) |
| 1.2 | 989a12a, built as b9065f8 | functional ECO on the routed top of 1.1: CRC macro read only for snoop data, no line buffer access while quiet; bench checks of that rule; readout CRC cause raised at the top (run readout_crc) | SIGNOFF PASS; `--release` PASS | frozen top: SIGNOFF PASS; `--release` PASS. ECO `hacksaw_lsc-eco`: SIGNOFF PASS; `--release` PASS | eco-2, make-signoff-6 to -8, release-4 and -5, drc-eco-seed-2 to -9 (`runs/top_14_snoop_access_eco.rst`) |
| 1.4 | 88fd9da, built as 69cecad (second ECO as 6fe0ae2 and 4beb914, derivative as 5362092) | second functional ECO on the layout of 1.2 (`eco/port_faults.patch`): a cross-channel snoop pair raises the header cause alone, one receiver credit per channel carries traffic, a reset of one clock domain alone tears no crossing word; the derivative laid out again with both patches (commit 5362092), `u_crc_lead` and `u_crc_trail` at the core's west edge, pins unchanged | SIGNOFF PASS (27); `--release` PASS | second ECO `hacksaw_lsc-eco2`: SIGNOFF PASS (30, then 31 with `--release`); derivative SIGNOFF PASS (29, then 30 with `--release`) | hacksaw_lsc_eco2-20, eco2-1 to eco2-20 (`runs/top_15_port_faults_eco.rst`); hacksaw_lsc_128-7, d128-new-3 to -7 (`runs/d128_05_port_faults.rst`); make-signoff-12 (`runs/top_16_make_signoff_1_4.rst`) |
| 1.5 | b49a7b6, built as 9cd0c5b (third ECO and derivative as a1f74cf) | third functional ECO on the layout of 1.4 (`eco/admission_reserve.patch`): the outbound pool keeps its last RSP or DAT credit while a trailing snoop flit is on its way to its entry, so a leading later arrival 1 or 2 cycles behind a trailing first arrival leaves after 7 cycles at two receiver credits; the second ECO's two settle registers joined to chain_12; the derivative laid out again with the three patches, pins unchanged | SIGNOFF PASS (27), unchanged; `--release` PASS | third ECO `hacksaw_lsc-eco3`: SIGNOFF PASS (30, then 31 with `--release`); derivative SIGNOFF PASS (29, then 30 with `--release`) | eco3-1, hacksaw_lsc_eco3-2 (`runs/top_17_reserve_scan_eco.rst`); d128-new-8, hacksaw_lsc_128-8 (`runs/d128_06_admission_reserve.rst`); make-signoff-13, drc-union-d128-1.5-all (`runs/top_18_make_signoff_1_5.rst`) |
| 1.3 | f4cfe60, built as bd74c87 | derivative `hacksaw_lsc_128`: `SNOOP_ENTRIES` 128, its own outline, floorplan, flow, sign-off configuration, checks and hand-off; bench reuses an index no sooner than the interface allows, new run skew120_dat; `make signoff` runs the top-level sign-off runs one after another | SIGNOFF PASS (27); `--release` PASS | frozen top SIGNOFF PASS (30), ECO SIGNOFF PASS (31), derivative SIGNOFF PASS (30); `--release` PASS on all three | make-signoff-11, drc-union-eco, drc-union-d128 (`runs/d128_04_release.rst`); make-signoff-9 (`runs/d128_03_signoff.rst`) |

Each release is named by its commit. Release 1.5 is commit b49a7b6, which records run
make-signoff-13 and the DRC unions of both layouts, on the files of commit 9cd0c5b, which
make-signoff-13 built: the design, flow, ECO and sign-off files are those of commit a1f74cf, which
the development runs hacksaw_lsc_eco3-2 and hacksaw_lsc_128-8 judged. Commit 21d7032 had recorded
those two runs alone. Release 1.4 is commit 88fd9da, which records run
make-signoff-12 on the design, flow and sign-off files of commit 69cecad: the second
ECO's layout and configuration are those of commit 6fe0ae2, which sign-off run hacksaw_lsc_eco2-20
judged, with two bench checks added in 4beb914 (runs eco2-bench22 and eco2-mutants22), and the
derivative's are those of commit 5362092 (run hacksaw_lsc_128-7). Commit d342140 had recorded the
released block's part alone. Release 1.3 is commit f4cfe60, which records make-signoff-11
and the two DRC unions; its design, flow and sign-off files are those of commit bd74c87, which
make-signoff-11 built (336fa67 adds only the draw and union targets). Release 1.2 is commit 989a12a, which records make-signoff-8 and
release-5 (commit 0181e61 had recorded make-signoff-7 and release-4 for the same design files).
Release 1.1 is commit a6b153a, which records runs make-signoff-5 and release-3. Its design, constraint, flow and sign-off configuration files are those of commit 117f770,
which make-signoff-5 built. Release 1.2's design, constraint, flow, ECO and sign-off files are those
of commit b9065f8, which make-signoff-8 built, and of 865952b, which make-signoff-7 built (f65aa6c,
which make-signoff-6 built, differs only in the hand-off Liberty check, the ECO's record rows and
documents). Its hand-off views are the ECO's, from make-signoff-8's build.

## Targets and results

Each figure names the commit and the run that made it. Runs are in `runs/` (`runs/runs.csv` and one
record for each run that decided something); sign-off runs are named as their record names them.
The table gives release 1.2's figures, when the released layout was the first ECO's (run
make-signoff-6, commit f65aa6c): where its figures differ from the frozen top's, the table gives
both. The sections of releases 1.5, 1.4 and 1.3 above give the later layouts' figures. Runs make-signoff-7 (commit 865952b)
and make-signoff-8 (commit b9065f8) gave every sign-off figure of make-signoff-6 again, but
make-signoff-8's frozen-top mutant score (row mutants). Run make-signoff-6 rebuilt the frozen
top with every figure of make-signoff-5 again (its record check compares them). Run make-signoff-5
(commit 117f770) built the same RTL, constraints and scripts as make-signoff-4 (commit f98ada2,
release 1.0), and every layout figure is the same in both. `runs/top_13_release_1_1.rst`
compares the two, and `runs/top_12_release.rst` compares make-signoff-4 with make-signoff-2, before
the floorplan, scan and snoop changes of release 1.0.

| target (specification) | limit | measured | commit, run | status |
|---|---|---|---|---|
| sign-off of `lsc_crc` | SIGNOFF PASS | SIGNOFF PASS, 27 checks; with `--release` 27, lock and record compared | f65aa6c, make-signoff-6; b9065f8, make-signoff-8; 49be5aa, release-5 | met |
| sign-off of `hacksaw_lsc`, frozen top of 1.1 | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record compared with make-signoff-5's rows; with `--release` 30 | f65aa6c, make-signoff-6; b9065f8, make-signoff-8; 49be5aa, release-5 | met |
| sign-off of the ECO `hacksaw_lsc-eco`, the released layout | SIGNOFF PASS | SIGNOFF PASS, 31 checks, [frozen] and goals among them; with `--release` 31 | f65aa6c, make-signoff-6; b9065f8, make-signoff-8; 49be5aa, release-5 | met |
| setup at SS, func, shift and bist | no negative slack at 0.943 ns, 10 ns in shift | ECO +17.3 ps (63 items; shift +688 ps); frozen top +18.4 ps; `lsc_crc` +63.8 ps | f65aa6c, make-signoff-6 | met |
| hold at FF, uncertainty 8 ps | no negative slack | ECO and frozen top +6.0 ps; `lsc_crc` +15.0 ps | f65aa6c, make-signoff-6 | met |
| slew and capacitance at every corner | Liberty and SDC limits | no pin over; worst slew 0.273 ns at SS against 0.32 ns | 117f770, make-signoff-5 | met |
| die outline | at most 38,300 um2, 1.8:1 | 261.684 x 146.34 um, 38,295 um2 | 117f770, make-signoff-5 | met |
| REQ, DAT, RSP throughput | 1,000 flits per 1,000 cycles each | 1,000, 1,000, 1,000; 1,000 at 120 cycles of skew on REQ and DAT | 117f770, make-signoff-5 bench | met |
| snoop throughput, same-cycle and one-cycle skew | 1,000 per 1,000 cycles | 1,000 RSP and 1,000 DAT at skew 0 and 1 | 117f770, make-signoff-5 bench | met |
| ordered latency, trailing pins to outbound pins | at most 6 cycles | 6 | 117f770, make-signoff-5 bench | met |
| snoop latency after the later copy | at most 7 cycles | 7, same-cycle DAT pairs included | 117f770, make-signoff-5 bench | met |
| snoop rate at 120 cycles of skew | one per cycle (plan) | 32 responses in every 127 cycles (32 entries, each index used again in the first legal cycle): 252 per 1,000 cycles over a long run, at most 256 in any 1,000. The block carries it: run skew120 sends 1,024 responses in bursts of 32 every 127 cycles, and counts 257 per 1,000 over the span from its first to its last response, which ends on a full burst | the table's arithmetic; bd74c87, make-signoff-11 bench (skew120) | missed (listed) |
| readout CRC of every snoop line | plan | same-cycle pairs pass through the line buffer and `u_crc_buf`; unit case `crc_pair` passes at 32, 64 and 128 entries (114 unit runs, none failed; `tb/unit/run.sh` 19 passed) | a7751a7, `tb/unit/snoop.sh` | met |
| macro accesses (specification, section Macro accesses and power) | the rule, with two written exceptions | ECO: no CRC read of an RSP row and no line buffer access while quiet in any bench run, on the RTL and both netlists (goals bench_max_crc_reads_rsp 0, bench_max_line_accesses_quiet 0); the frozen RTL makes 2,000 and 128 (run eco-1's record) | f65aa6c, make-signoff-6 | met |
| ECO of release 1.2, [frozen] | ports, pins, pin order, outline, placement and clock tree kept; cells added and nets rerouted at most twice the estimate | frozen 7 of 7; 19 cells added (at most 50), 4 removed (listed under except), 0 moved or resized, 85 nets rerouted (at most 160) | f65aa6c, eco-2 and make-signoff-6 | met |
| cells over all levels | about 48,000 | 46,243 at synthesis, buffers and ties aside (top 38,683 + 3 x 2,520) | 117f770, make-signoff-5 | nearest of 32, 64 and 128 entries |
| SLVT share of cells | at most 28% | 0% of 72,309 cells over all levels in the ECO (all LVT); frozen top 72,294 | f65aa6c, make-signoff-6 (`make -k checks` on the ECO) | met |
| scan chains | at most 500 flops | 40 chains: 39 `clk` chains of 402 to 404 flops, one `hclk` chain of 224; 15,949 flops; the ECO adds no flop | f65aa6c, make-signoff-6 (`make -k checks` on the ECO) | met |
| scan shift through every chain | pattern through | 40 chains, 96 bits each, none wrong | f65aa6c, make-signoff-6 (`make -k checks` on the ECO) | met |
| BIST, March C- on 22 macros | within 2,000 cycles | 1,288 cycles; with a stuck cell in all 22 macros every fail bit is set, and with one in DAT FIFO macro 8 only its bit, on the RTL and both netlists; the gate-level check flags only macro 13 when it is stuck | f65aa6c, make-signoff-6 (bench, gatesim and `make -k checks` on the ECO) | met |
| functional macro paths | no added gate on read data; one collar mux on inputs | both netlists of the ECO pass: 1,392 read bits straight to flops (20 through an inverter, 16 unused), 1,804 inputs through one collar mux, 1,344 tied; the ECO's gates stand in front of the collar muxes; layout buffers on inputs 179 (frozen top 175), none on read data | f65aa6c, make-signoff-6 (`make -k checks` on the ECO) | met |
| static IR drop, 2 mW per SRAM | 2.5% at the top, 0.5% in `lsc_crc` | ECO and frozen top 2.12% VDD, 1.83% VSS; `lsc_crc` 0.22% VDD, 0.21% VSS | f65aa6c, make-signoff-6 | met (estimate: SRAMs have a typical view only) |
| DRC, LVS, routing at the top | no marker beyond a stock block's, no open or short | ECO: drc, lvs and routing pass, 0 router violations on the rerouted nets, 0 antenna violations; DRC judges 81 of 405 windows a run: nine draws (default, seeds 2 to 9) pass and together judged all 36 windows that the ECO changed. Frozen top: two more draws (seeds 6 and 7) pass, as did seeds 2 to 5 on release 1.0's GDS, whose DEF is the same byte for byte | f65aa6c, make-signoff-6; 865952b, make-signoff-7 and drc-eco-seed-2 to -9; 117f770, make-signoff-5 and drc-seed-6, -7; f98ada2, make-signoff-4 for seeds 2 to 5 | met on the windows drawn |
| equivalence and RTL match of the final top | proof | equiv and rtl pass with scan held off: the ECO against the patched RTL, the frozen top against `rtl/` | f65aa6c, make-signoff-6 | met |
| gate-level bench, synthesized and final netlists | every run passes | gatesim passes, 24 items, every run (readout_crc among them) from three random starts and from all ones, on the ECO and on the frozen top | f65aa6c, make-signoff-6 | met |
| clocks, constraints and exceptions | port skew, clock slew, no easier SDC, every path bounded, every exception reasoned | clocks, sdc, constrained and exceptions pass; `clk` port skew 12.8 ps at SS (at most 47.2), clock slew 26.4 ps at TT (at most 60) | 117f770, make-signoff-5 | met |
| coverage of the RTL by the bench | 90% of lines and branches | ECO's RTL: lines 100% (958 of 958), branches 99.5% (362 of 364); frozen RTL: 99.8% (956 of 958), 98.9% (360 of 364) | f65aa6c, make-signoff-6 | met |
| mutants | 85% of 30, 70% of 20 in control | ECO's RTL: 28 of 30 (93.3%), mutant 28 proved equivalent, control 20 of 20; frozen RTL: 27 of 30 (90%), mutant 28 proved equivalent, control 20 of 20. Under load the proof of mutant 28 may not finish: run hacksaw_lsc_eco-3 27 of 30; make-signoff-8's frozen top 26 of 30 (86.7%) | f65aa6c, make-signoff-6; b9065f8, make-signoff-8 | met |
| power on the workload | no limit; recorded | 233.8 mW at TT for both the ECO and the frozen top (233.789 and 233.788 mW), 179.9 mW of it in the macros and the CRC blocks; the kit's views charge the macros per clock edge, so the accesses that the ECO removes do not show | f65aa6c, make-signoff-6 | estimate |
| placed netlist equal to the RTL | proof | equivalent, scan held off | 117f770, CI `equiv-top` | met |

Flat timing across the hierarchy (`make checks-timing`: the top's final netlist with each `lsc_crc`
copy's netlist and parasitics, one mode and corner a run) meets every mode at both corners on the
ECO's layout: func setup +10.9 ps at SS and hold +6.4 ps at FF, where sign-off, which times `lsc_crc`
through its Liberty views, reads +17.3 and +6.0 ps (frozen top in make-signoff-5: +12.4 and +6.4 ps
flat, +18.4 and +6.0 ps in sign-off). Clock insertion at the top (`make checks-clock`): `clk` 264.0
to 357.0 ps at SS (mean 320.7 ps) and 155.0 to 217.0 ps at FF, `hclk` 120.4 to 126.8 ps at SS, as
on the frozen top. Cells take 10,157 um2 and macros and blocks 9,911 um2 of the 37,418 um2 core
(53.6% in the floorplan check). These figures come from `make -k checks` on the ECO's database in
run make-signoff-6 (commit f65aa6c). The hand-off views are the ECO's; `make handoff` passed its
four checks at commit a881abe in make-signoff-6's clone (read-back func +17.4 ps setup at SS, +6.0 ps
hold at FF), after make-signoff-6's own hand-off step had failed the Liberty check on a fault of
that check, which the run record describes; in make-signoff-7 the whole hand-off step passed.

## RTL freeze

The RTL was frozen at commit ea117e1. At 32 snoop entries the top had 46,882 cells before scan, and
with the 22 SRAMs (5,712 um2) and three CRC blocks (4,199 um2) the cells and macros took about
18,750 um2. At 50% utilization and 1.8:1 with the long edges north and south that gave a core of
259.5 x 144.2 um (37,418 um2) and a die of 261.7 x 146.3 um (38,295 um2), which the locked limits now
hold. Two RTL changes came after the freeze, each with its reason:

* `scan_in` and `scan_out` widened from 32 to 40 bits (commit ecc0cbf): the floorplan check failed
  on 31 `clk` chains of 539 to 541 flops against the limit of 500.
* Same-cycle snoop DAT pairs pass through the table, the line buffer and the readout CRC, and the
  bypass registers left (commit 65fa3ed, merged in ed8fe35): the unit case `crc_pair` failed at every
  table size, because those pairs left without the readout CRC check. The change was reviewed against
  the specification before the RTL was written (design review, section Review of the same-cycle pair
  change).

## Known limitations

* The second ECO adds 506 cells, most of them whole copies of the new trailing credit grants and of
  the CRC cause between copies, because cones built on matches by random patterns failed the
  equivalence check. The third ECO sweeps the second's 126 grant cells and puts 127 new ones in their
  place, copied whole the same way.
* At one receiver credit per channel, a leading later arrival 1 or 2 cycles behind a trailing first
  arrival leaves 11 cycles after its flit, because the only credit travels with the first arrival
  (specification, section Snoop path); the latency run checks that bound.
* The third patch's reserve term does not tell a trailing first arrival from a trailing later
  arrival, so the pool also keeps its last credit for the two or more cycles in which a trailing
  later arrival, which needs no pool credit, is admitted. No bench figure changed. No bench run
  checks the latency while a trailing snoop flit waits in its admission queue, which the term also
  covers.
* Control mutant 104 of the second ECO's RTL survives (run eco2-mutants22), and so does the same
  change as control mutant 105 of the third ECO's (run hacksaw_lsc_eco3-2) and control mutant 106 of
  the derivative's (run hacksaw_lsc_128-7). It holds bit 0 of the clear handshake's settle count at 0 in the count's hold
  path, so once settled the count falls from 3 to 2 and climbs back, and the handshake is ready
  every other `hclk` cycle. From reading the mutated line: a pending clear then waits at most one
  more `hclk` cycle before it is launched, and no clear is lost, because the register block keeps
  the clear bits pending until a launch. In a scratch simulation of the second ECO's faults and
  snoop_cases runs (probes on the clear bits, outside the repository), each of nine clears reached
  the core 5.5 to 6.0 ns after the write (2.2 to 2.4 `hclk` cycles); one more cycle stays far inside
  the interface's bound, under which a cause that fires 8 or more `hclk` cycles after the write
  reads back as one (interface, section Crossing latency). At the pins the mutant therefore differs
  only within those bounds. Only a bench check of the clear's own latency could catch it, and none
  has been written.

* The design keeps two exceptions to its own macro access rule (specification, section Macro
  accesses and power): the line buffer is written by every leading snoop data flit and read by every
  trailing one before the table decides on them. Gating the trailing read by a lookup of the entry's
  state misses timing by 120 ps at SS on the released layout (run eco-2; 126 ps in eco-1). Release
  1.1's layout, which the ECO starts from,
  also read the CRC macro for RSP entries and accessed the line buffer while quiet. The kit's typical
  views charge the macros by clock edge alone, so sign-off's power figure cannot show what these
  accesses cost.
* The ECO copies the CRC read enable's cone (17 gates) beside the frozen logic, and its loads on six
  nets that also feed the CRC queue's clock gate enables took the worst of those ends from +41.9 to
  +35.2 ps at SS in the flow's timing. The ECO's run eco-1 had also hung its quiet gates on the fault
  register's weak output, which cost the fault paths 94 ps of setup margin; eco-2 takes them from a
  buffered copy (`runs/top_14_snoop_access_eco.rst`).
* The ECO's patch builder trusts a match of a copied net to a layout net only by simulation on
  random and biased patterns; the sign-off equivalence check is the proof.
* The released snoop table carries 32 snoop responses in every 127 cycles (252 per 1,000 cycles) at
  120 cycles of skew, with each index used again in the first legal cycle, against the plan's one per
  cycle: 32 entries cannot hold 120 cycles of responses. The derivative `hacksaw_lsc_128` carries one
  per cycle (section Derivative with 128 snoop entries); an SoC whose loop from a checked response to
  the next leading response on the same index takes L cycles gets 128/(126 + L) per cycle from it.
* The top bench raises every fault cause. The readout CRC mismatch needs a line that changes inside the
  block, so the run `readout_crc` raises it only through one cell of line buffer macro 5 that the SRAM
  model holds stuck at one, at one row and one bit, in four ways in which a line is read out. The run
  passes on the RTL and, in sign-off's gate-level check, on both netlists.
* Two mutants of the first draw survive on the released RTL (12 and 13), and three on the frozen one
  (12, 13 and 14), as the test plan explains (section Mutants that no test can catch); the two draws
  differ at number 14, which on the released RTL is the new quiet gate of the line write, caught. Mutant 28 is
  equivalent; sign-off proved it so in make-signoff-6 to -8 on the ECO, but not in runs under heavier
  load (hacksaw_lsc_eco-3, and make-signoff-8's frozen top, which scored 26 of 30 with it), and
  `make checks-mutant-equivalence` settles it in every run.
* Sign-off's DRC judges a sample of 81 of the top's 405 windows a run (90 of the derivative's 448),
  so no single run judges the whole die, and a layout change needs draws on other seeds. Over the
  released layout, with the second ECO's default draw for the windows where its GDS equals the third
  ECO's, `make drc-union-eco3` counts 366 of 405. The 39 others equal release 1.2's layout in a
  scratch run of `eco/eco_windows.py` on the first and third ECOs' GDS files, and release 1.2's
  draws at release 1.3 judged every window of it (`runs/d128_04_release.rst`); those draws' folders
  are not kept, so no union run counts them now. Every window of the derivative's layout of release
  1.5 is judged (`make drc-union-d128`, 448 of 448).
* The SRAMs have a typical timing view only, so every path that touches them, their power and the IR
  drop are estimates.
* The layout reads copies of the SRAM abstracts whose M4 supply stripes end 148 nm from the macro
  edges, because the kit's stripes, 24 nm from the signal pins, leave no access to them.

* Derivative `hacksaw_lsc_128`: its bench lists twelve runs, sign-off's most, so the run `fill` is
  left out of its configuration; the fill checker runs in every other run. At 128 entries the two
  120-cycle runs use each index again 2 cycles after its checked response left, so only the reuse
  cases in `snoop_cases` use the first legal cycle at that size. A reuse one cycle too early raises no
  table collision on this RTL, because the entry is freed a few cycles before the response leaves;
  only the bench's own check catches it.
* Derivative: the default snoop timeout of 256 covers 120 cycles of skew with a margin of about one
  tick at 128 entries on DAT (specification, section Snoop rate at 128 entries); no run has driven
  that case.
* Derivative: the floorplan check judges the placed database (52.3% against 50% within 5 points);
  repair, the clock tree and the hold buffers take the routed layout to 58.2% (run d128-new-8; 57.5%
  in d128-new-7 and 57.9% in release 1.3's layout, whose 12,845 hold buffers were many of them
  padding of narrow hold margins).
* The release 1.2 patch applies to the bench with a fuzz of 1 in `tb/lsc_tb_macros.svh`,
  since the table macro depth there now follows `SNOOP_ENTRIES`; `eco/` stays as released.
* Release 1.3's DRC draws of the derivative ran on two builds of the same DEF whose GDS files differ
  only in 684 bytes of date stamps.

## Using the repository

The project needs the machine's `signoff` command (the sign-off of every level), the design tools
listed in `tools/README.rst` (synthesis, place and route, simulation and equivalence; every call to
them is in `tools/`), Verilator, OpenROAD, KLayout, Debian's `rumur` for the models and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `.ci/run` installs the Debian packages and
checks that the other tools are present.

| command | what it does |
|---|---|
| `make ci` | the landing checks: the test command that CI runs. It runs `signoff run --early` on every level, on the placed DEFs of `lsc_crc` and the frozen top and on the synthesized netlists of the three ECOs and the derivative, where no taps are judged, and the handshake's unit bench on the modules of the released block and of the derivative |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models of the snoop table (outside CI) |
| `make crc-gds`, `make top-gds` | a level from RTL to GDS; stages restart from the first whose inputs changed |
| `make checks` | the own checks on the final databases: scan shift, reset X check, flat timing, Vt mix, clocks, gate-level BIST, macro paths, mutant equivalence |
| `make signoff` | every level from a clean build to GDS: `lsc_crc` and its sign-off; the layouts of the released block (frozen top, the first ECO on it, the second on that and the third on the second) and of the 128-entry derivative side by side; the sign-off runs of the third ECO and the derivative one after another; then the own checks and hand-off of the released block (`make -k checks`, `make handoff`) and of the derivative (`make d128-checks`, `make d128-handoff`) side by side; logs in `build/signoff/logs`. `SIGNOFF_FLAGS` is passed to each sign-off run (`--release`, `--record`, `-j N`). `make signoff-earlier` signs off the frozen top and the first two ECOs |
| `make d128-src`, `make d128-gds` | the derivative's source in `build/d128/src` (`rtl/`, the patches of releases 1.2, 1.4 and 1.5, `SNOOP_ENTRIES` = 128), and its layout to GDS in `build/d128` |
| `make d128-checks`, `make d128-handoff` | the own checks on the derivative's databases (floorplan check on the placed one), and its hand-off views in `build/d128/handoff` |
| `make d128-select STAGE=3_place` | the slack of the derivative's 128-way selects and long one-cycle paths at one stage (`flow/hacksaw_lsc_128/select_paths.tcl`) |
| `make d128-feeds`, `make d128-pin-table` | the derivative's feed points (written to `signoff/hacksaw_lsc_128.feeds.toml`) and its pin table for the integration notes |
| `make drc-union DRC_GDS=... DRC_RUNS="..."` | the windows of a layout that passing sign-off DRC draws judged together (`scripts/drc_union.py`; it judges no rule) |
| `make eco-src`, `make eco-layout` | the patched copy of `rtl/`, `tb/` and `sim/` in `build/eco/src`, and the functional ECO on the frozen top's routed database |
| `make eco2-src`, `make eco2-layout` | the second patch (`eco/port_faults.patch`) applied to the first ECO's copy in `build/eco2/src`, and the second ECO on the first ECO's routed database in `build/eco2`, release 1.4's layout; `make eco2-gds eco2-views eco2-image eco2-cells-image` give its GDS, views and pictures |
| `make eco3-src`, `make eco3-join`, `make eco3-layout` | the third patch (`eco/admission_reserve.patch`) applied to the second ECO's copy in `build/eco3/src`; the scan join of the second ECO's two settle registers on its routed database (`eco/scan_join.tcl`, chain table by `eco/join_chain.py`); and the third ECO on the joined database in `build/eco3`, the released layout. `make eco3-gds eco3-views eco3-image eco3-cells-image` give its GDS, views and pictures, `make eco3-windows` the DRC windows that differ from the second ECO's GDS, and `make drc-draws-eco3` its seeded DRC draws |
| `make eco-cells-image` | the picture of the cells that the ECO added and removed (`eco/eco_cells_image.py`), `runs/hacksaw_lsc_eco_cells.png` |
| `make eco-windows ECO_DRC_RUNS="DIR ..."` | the DRC windows where the ECO's GDS differs from the frozen top's, and which of them the sign-off DRC runs whose `drc` folders are given drew (`eco/eco_windows.py`; it judges no rule) |
| `make eco-lookup` | the timing of an entry state lookup on the line buffer's read enable (`build/eco/reports/lookup.rpt`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and the BIST and scan descriptions, with their checks |
| `make top-image`, `make top-floorplan-image` | the routed picture and the floorplan picture of the final top (`flow/lib/image.py`, `flow/lib/floorplan_image.py`) in `build/top`; the copies in `runs/` are those of run make-signoff-4, and make-signoff-5 drew the same bytes |
| `tb/unit/snoop.sh` | the snoop table's unit bench at 64, 32 and 128 entries |
| `tb/unit/handshake.sh MODULE.sv` | the clock-crossing handshake's unit bench, with each held bit on its own delay and the source reset swept across the destination's load; it fails on `rtl/lsc_cdc_handshake.sv` and passes on the released module in `build/eco3/src` |

The documents are in `doc/`: the specification with its floorplan and clocking, the interface, the
integration notes, the design review, the test plan, the models and the BIST and scan description.
