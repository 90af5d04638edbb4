run,design,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,router DRC,cell area (um2),note
crc-01,lsc_crc,synthesis,-5701,-181507,,,,840.7,XOR network mapped as a 150-gate chain
crc-02,lsc_crc,synthesis,129,0,,,,389.8,XOR networks rebuilt as trees (synthesis estimate)
crc-03,lsc_crc,global route,30,0,5,"1238 edges short, 156% peak",,441.6,67.0 x 16.2 um outline at 51%
crc-04,lsc_crc,signoff,65,0,6,none (113% peak),0,441.6,54.0 x 25.9 um outline at 36%; sign-off slack of lsc_crc-3
top-01,hacksaw_lsc,placement,-146.6,-583.5,-9.9,,,9960.5,"64 snoop entries, copy controls at the west end of their edges"
top-02,hacksaw_lsc,placement,18.1,0,-9.9,,,9999.3,"copy controls beside the credit logic, clk chains of 569 flops"
top-03,hacksaw_lsc,repair,-44.5,-85.1,-0.4,,,10273.2,snoop readout s1_first to pending through 21 gates
top-04,hacksaw_lsc,clock tree,-61.0,-10357.9,-48.2,,,10412.8,"32 snoop entries, scan_en timed into the hclk chain"
top-05,hacksaw_lsc,clock tree,14.5,0,-37.6,,,10894.0,"scan_en no path to hclk in the flow, density 0.58, hold buffers at their limit"
top-06,hacksaw_lsc,clock tree,8.0,0,-40.2,,,10950.0,SRAMs clocked two levels early
top-07,hacksaw_lsc,clock tree,0.1,0,5.9,,,10579.1,scan bands taken once per clock branch with lockup latches
crc-05,lsc_crc,signoff,71,0,15,none (113% peak),0,441.8,hold margin 15 ps; lsc_crc-6 fails only gatesim (top RTL)
top-08,hacksaw_lsc,global route,4.4,0,5.4,"93,578 tracks, 21.2% of the die over 100%",,10340.9,CRC blocks north and south of the line buffer (clock tree figures)
top-09,hacksaw_lsc,global route,11.2,0,-30.6,"23,474 tracks, 14.0%",,10549.7,leading CRC block between the ordered rows (clock tree figures)
top-10,hacksaw_lsc,global route,-106.8,-24385.1,0.4,none (6.4% over 100%),,10592.3,CRC blocks at the west end of the rows
top-11,hacksaw_lsc,global route,12.8,0,5.0,"1,811 nets on 1,472 tracks at x 55 um",,10319.6,u_crc_buf north of the line buffer (clock tree figures)
top-12,hacksaw_lsc,global route,-71.4,-71.4,-16.0,"1,936 nets on 1,466 tracks at x 33 um",,10149.6,CRC blocks at the core's west edge (clock tree figures)
top-13,hacksaw_lsc,global route,1.8,0,5.4,"24,427 tracks, 20.4%",,10244.8,west strip for the CRC blocks (clock tree figures)
top-14,hacksaw_lsc,global route,16.1,0,5.4,145 outbound pins beside u_crc_buf,,10365.0,u_crc_buf by the east edge (clock tree figures)
top-15,hacksaw_lsc,global route,-122.6,-2592.4,4.7,none (5.2% over 100%),,10580.0,pin lane beside u_crc_buf
top-16,hacksaw_lsc,detailed route,-64.0,-191.3,-13.5,none (4.2% over 100%),2694,10586.9,"scan chains end at the west edge, WNS at global route"
top-17,hacksaw_lsc,detailed route,-22.0,-142.5,-0.3,none (4.7% over 100%),5980,10790.6,"SRAM pins on the M5 tracks, WNS at global route"
top-18,hacksaw_lsc,detailed route,-154.6,-7401.1,1.8,none,2957,10490.0,"SRAM grid straps clear of the pin edges, WNS at global route"
top-19,hacksaw_lsc,detailed route,1.2,0,-0.3,none (5.1% over 100%),0,10958.9,SRAM abstracts with supply stripes clear of the pins
top-20,hacksaw_lsc,signoff (slack and electrical),-3.6,-3.6,2.7,none,0,11094.8,"routed repair with repair_design, sign-off figures, 10 slew pins over"
top-21,hacksaw_lsc,signoff (slack and electrical),-2.6,-2.6,2.9,none,0,11118.1,"as top-20 with a 20% slew margin, 45 slew pins over"
top-22,hacksaw_lsc,global route,,,,"GRT-0116, 16.4% over 100%",,,"frozen RTL with the same-cycle readout CRC mux, eight threads"
top-23,hacksaw_lsc,global route,,,,GRT-0116,,,"as top-22 on four threads, u_crc_buf turned south and raised 8.64 um"
top-24,hacksaw_lsc,detailed route,26.2,0,9.6,none (5.7% over 100%),0,,"frozen RTL without the mux, SRAMs on ungated leaves (flow's final figures)"
top-25,hacksaw_lsc,signoff (electrical),26.2,0,9.7,none (5.7% over 100%),0,10945.5,"top-24 made again in an empty build: same figures, same 19 slew pins at SS (run top-el1)"
top-26,hacksaw_lsc,detailed route,-51.7,-51.7,9.1,none (5.7% over 100%),,10947.9,"routed repair in four rounds on extracted wires with cut resistances: 5 slew pins left, setup lost; not taken"
top-27,hacksaw_lsc,signoff (slack and electrical),26.5,0,8.3,none (5.7% over 100%),0,10909.9,"routed repair with a 3 ps hold margin and two slew rounds: 7 slew pins at SS, worst 0.521 ns (run top-ecoB); not taken"
top-28,hacksaw_lsc,detailed route,-44.9,-67.8,-7.2,none (5.7% over 100%),0,10963.6,"slew repair with a 20% margin on the global routes: 8 slew misses after routing, hold repair out of room; not taken"
top-29,hacksaw_lsc,global route,-21.0,-104.4,-51.2,none (5.7% over 100%),,10815.6,"slew repair without margin on the global routes: hold repair out of room; stopped; not taken"
top-30,hacksaw_lsc,signoff (slack and electrical),21.0,0,9.9,none (3.4% over 100%),0,10610.3,"SRAM pairs 6.48 um apart in y: 17 slew pins at SS, worst 0.439 ns, rst_n without a port buffer (run top-expE); not taken"
top-31,hacksaw_lsc,global route,,,,"GRT-0116, 9.6% over 100%",,,"gaps between the SRAM columns blocked: routing fails at the corner of u_crc_buf; not taken"
top-32,hacksaw_lsc,global route,-43.9,-43.9,5.0,none (5.5% over 100%),,,"9.18 um channel across the line-buffer columns, gaps blocked: congestion unchanged, setup lost; not taken"
top-33,hacksaw_lsc,global route,,,,"GRT-0116, 4.5% over 100%",,,"line buffer in rows along the north and south edges, table column beside the FIFO columns: routing fails at that wall; not taken"
top-34,hacksaw_lsc,signoff (slack and electrical),26.1,0,7.7,none (2.2% over 100%),0,,"line buffer in one row along the south edge, table pair by u_crc_buf: 16 slew pins at SS, worst 0.486 ns, all on repair buffers (run so-34)"
top-scan40,hacksaw_lsc,placement,56.5,0,-9.9,,,,"40 scan chains: 39 clk chains of 423 to 436 flops and an hclk chain of 224; floorplan check passes"
top-35,hacksaw_lsc,signoff (slack and electrical),26.2,0,7.7,none (2.2% over 100%),0,,"top-34 with the routed repair on cut resistances and driver sizing: 1 slew pin at SS, 0.355 ns (run so-35)"
top-36,hacksaw_lsc,signoff (slack and electrical),39.8,0,6.9,none (0.8% over 100%),0,,"rows with 2.16 um between FIFO columns, 40 scan chains: slack and slew pass at every corner, out_req_lcrdv without a port buffer (run so-36)"
top-37,hacksaw_lsc,signoff (slack and electrical),15.1,0,6.3,none (1.5% over 100%),0,,"top-36 with the same-cycle snoop pairs through the line buffer and the port buffers kept: slack and every electrical item pass (run so-37)"
make-signoff-3,hacksaw_lsc,signoff (whole),,,,,,,"make signoff from a clean clone of 52b69c2: lsc_crc SIGNOFF PASS, top SIGNOFF OPEN on mutants alone; the machine shut down while the own checks ran (runs/top_12_release.rst)"
make-signoff-4,hacksaw_lsc,signoff (whole),15.7,0,6.5,,0,10155.7,"make signoff from a clean clone of f98ada2: lsc_crc SIGNOFF PASS, top SIGNOFF OPEN on mutants alone (listed); every own check and the hand-off pass; overflow not read (runs/top_12_release.rst)"
make-signoff-5,hacksaw_lsc,signoff (whole),15.7,0,6.5,,0,10155.7,"make signoff from a clean clone of 117f770 (release 1.1, bench with macro access checks): lsc_crc and top SIGNOFF PASS; layout as make-signoff-4 (runs/top_13_release_1_1.rst)"
drc-seed-6,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC with --seed 6 on the GDS of make-signoff-5: pass, 81 of 405 windows (runs/top_13_release_1_1.rst)"
drc-seed-7,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC with --seed 7 on the GDS of make-signoff-5: pass, 81 of 405 windows (runs/top_13_release_1_1.rst)"
release-3,hacksaw_lsc,signoff (release),,,,,,,"signoff run --release of both levels at a7751a7 on the build of make-signoff-5: lsc_crc SIGNOFF PASS (27), top SIGNOFF PASS (30) (runs/top_13_release_1_1.rst)"
eco-1,hacksaw_lsc,eco,15.7,0,6.5,,0,10154.6,"functional ECO of the snoop macro accesses at 53e1c51 on the frozen top of 503584f: 19 cells added, 4 removed, 78 nets rerouted; sign-off hacksaw_lsc_eco-1 failed design, levels and record only (runs/top_14_snoop_access_eco.rst)"
hacksaw_lsc_eco-2,hacksaw_lsc,signoff (whole),17.3,0,6.0,,0,10156.9,"sign-off of eco-1's layout with --record on a dev build of d6760f1, lsc_crc and the frozen top beside it: ECO SIGNOFF PASS (30), frozen top SIGNOFF PASS (30, record passed); power 233.789 mW; rows in 7f30bbf (runs/top_14_snoop_access_eco.rst)"
eco-2,hacksaw_lsc,eco,15.7,0,6.5,,0,10154.6,"ECO stage at f65aa6c: new cells take the nearest buffered copy of their inputs (fault register's BUFx3 branch); 19 cells added, 4 removed, 41 nets touched; line read enable +38.6 ps (eco-1 +24.1) (runs/top_14_snoop_access_eco.rst)"
hacksaw_lsc_eco-3,hacksaw_lsc,signoff (whole),17.3,0,6.0,,0,10156.9,"sign-off of eco-2's layout with --record on a dev build of f65aa6c: SIGNOFF PASS (30); 85 nets rerouted; mutant 28's proof unfinished under load (27 of 30); rows in 8b81c7a (runs/top_14_snoop_access_eco.rst)"
make-signoff-6,hacksaw_lsc,signoff (whole),17.3,0,6.0,,0,10156.9,"make signoff from a fresh clone of f65aa6c (release 1.2): lsc_crc, frozen top and ECO SIGNOFF PASS (27, 30, 31), make -k checks pass on the ECO; make handoff failed its own Liberty check, mended in a881abe (runs/top_14_snoop_access_eco.rst)"
handoff-6,hacksaw_lsc,handoff,,,,,,,"make handoff at a881abe in make-signoff-6's clone: abstract, Liberty, documents and read-back pass (func +17.4 ps setup SS, +6.0 ps hold FF) (runs/top_14_snoop_access_eco.rst)"
release-4,hacksaw_lsc,signoff (release),,,,,,,"signoff run --release of lsc_crc, frozen top and ECO at 8b81c7a on a build with make-signoff-6's DEFs: SIGNOFF PASS (27, 30, 31) (runs/top_14_snoop_access_eco.rst)"
make-signoff-7,hacksaw_lsc,signoff (whole),17.3,0,6.0,,0,10156.9,"make signoff from a fresh clone of 865952b (release 1.2): lsc_crc, frozen top and ECO SIGNOFF PASS (27, 30, 31), make -k checks and make handoff pass on the ECO, exit 0; DEFs and figures as make-signoff-6 (runs/top_14_snoop_access_eco.rst)"
make-signoff-8,hacksaw_lsc,signoff (whole),17.3,0,6.0,,0,10156.9,"make signoff from a fresh clone of b9065f8 (release 1.2): lsc_crc, frozen top and ECO SIGNOFF PASS (27, 30, 31), make -k checks and make handoff pass on the ECO, exit 0, 97 min; DEFs as make-signoff-7; frozen top mutants 26 of 30, mutant 28's proof unfinished under load (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-2,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 2 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 11 of the ECO's 36 changed windows, 577 s (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-3,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 3 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 16 of the ECO's 36 changed windows, 636 s (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-4,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 4 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 23 of the ECO's 36 changed windows, 428 s (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-5,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 5 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 15 of the ECO's 36 changed windows, 400 s (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-6,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 6 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 10 of the ECO's 36 changed windows, 503 s (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-7,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 7 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 15 of the ECO's 36 changed windows, 447 s (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-8,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 8 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 12 of the ECO's 36 changed windows, 369 s (runs/top_14_snoop_access_eco.rst)"
drc-eco-seed-9,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 9 on the GDS of make-signoff-7 (DEF as make-signoff-8): pass, 81 of 405 windows, 12 of the ECO's 36 changed windows, 390 s (runs/top_14_snoop_access_eco.rst)"
release-5,hacksaw_lsc,signoff (release),,,,,,,"signoff run --release of lsc_crc, frozen top and ECO at 49be5aa on make-signoff-8's build: SIGNOFF PASS (27, 30, 31), lock and record passed in each; frozen top mutants 27 of 30 (runs/top_14_snoop_access_eco.rst)"
d128-synth-1,hacksaw_lsc_128,synthesis,-34,,,,,14306.8,"first synthesis of the 128-entry derivative: 47,546 cells, 18,745 registers; outline 270.486 x 151.2 um from it (runs/d128_01_synthesis_outline.rst)"
d128-place-1,hacksaw_lsc_128,route,-23.0,-121.6,4.0,10725,0,,released arrangement only; final stage -82.3 ps on lead data into u_crc_lead (runs/d128_02_placement.rst)
d128-place-2,hacksaw_lsc_128,global route,,,,19450,,,"ready list flops fenced in the east band: entries moved to the west strip, global route failed"
d128-place-3,hacksaw_lsc_128,global route,,,,18600,,,2 and density caps 30%/45% on the west strip and CRC bands: failed
d128-place-4,hacksaw_lsc_128,global route,,,,84640,,,3 with the west strip at 60%: failed
d128-place-5,hacksaw_lsc_128,global route,,,,113295,,,table entries in an inclusive region: failed
d128-place-6,hacksaw_lsc_128,global route,,,,52977,,,entries and ready list fenced with their feeding logic in the band: failed
d128-place-7,hacksaw_lsc_128,global route,,,,50558,,,entries fenced north of the FIFO columns: failed
d128-place-8,hacksaw_lsc_128,final,-4.3,-7.1,8.6,7888,0,23107.9,ready list fenced beside the readout with its feeding logic: kept
signoff-d128-1,hacksaw_lsc_128,signoff (part),-12.4,-18.5,-16.2,,,,"layout of d128-place-8: slack failed (lead_dat_flit[518] setup at SS, bist_start hold in BIST at FF), the rest run passed; stopped in the audit (runs/d128_03_signoff.rst)"
d128-flow-9a,hacksaw_lsc_128,final,-14.5,-31.1,9.0,,0,23128.1,"hold buffers taken off input stems: 1,212 hold buffers on the loads instead; not kept"
d128-flow-9,hacksaw_lsc_128,final,9.3,0,8.8,7638,0,22912.8,"setup margin 20 ps after the tree and at global route, 25 ps routed, BIST-mode hold repair: kept"
signoff-d128-2,hacksaw_lsc_128,signoff (killed),,,,,,,"layout of d128-flow-9: every check to mutants passed (slack 63 of 63, drc, gatesim, mutants); killed by the kernel out of memory in the constraint audit, three top sign-offs at once"
drc-eco-seed-10,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 10 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-11,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 11 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-12,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 12 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-13,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 13 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-14,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 14 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-15,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 15 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-16,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 16 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-17,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 17 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-18,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 18 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-19,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 19 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-20,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 20 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-eco-seed-21,hacksaw_lsc,signoff (drc),,,,,,,"sign-off DRC of the ECO with --seed 21 on make-signoff-8's GDS: pass, 81 of 405 windows"
drc-d128-seed-2,hacksaw_lsc_128,signoff (drc),,,,,,,"sign-off DRC of the derivative with --seed 2 on d128-flow-9's GDS: pass, 90 of 448 windows"
make-signoff-9,all,signoff,,,,,,,"fresh clone of 5b2b331, released block and derivative side by side: lsc_crc PASS 27, ECO PASS 31, released checks 10/10 and handoff pass, DEFs equal make-signoff-8; frozen top and derivative sign-off killed out of memory; derivative checks 10/10; derivative handoff failed its document check; exit 2"
make-signoff-9-top,hacksaw_lsc,signoff,18.4,,6.0,,,10156,"frozen top sign-off run again by hand in make-signoff-9's build: SIGNOFF PASS, 30 checks, record 33 of 33"
make-signoff-9-d128,hacksaw_lsc_128,signoff,12.4,,8.7,,0,,"derivative sign-off run again by hand in make-signoff-9's build: 29 passed, record failed (no recorded row); IR 1.76%, power 237.0 mW, snoop rates 1000 and 1000 per kcycle"
make-signoff-9-d128-handoff,hacksaw_lsc_128,handoff,11.3,,8.7,,,,make d128-handoff at 2599d00 in make-signoff-9's build: four checks pass
ci-940cba9,all,ci,,,,,,,".ci/run in a fresh clone, empty HOME: 11 of 11 in 601 s"
drc-d128-seed-3,hacksaw_lsc_128,signoff (drc),,,,,,,"sign-off DRC of the derivative with --seed 3: pass, 90 of 448 windows; with the default and seed 2, 198 of 448 judged"
make-signoff-9-d128-record,hacksaw_lsc_128,signoff,12.4,,8.7,,0,,"derivative sign-off with --record in make-signoff-9's build: SIGNOFF PASS, 29 checks; wrote its rows of runs/signoff.csv"
make-signoff-10,all,signoff,,,,,,,"make signoff --release from a fresh clone of bab1a21: lsc_crc SIGNOFF PASS (27); the frozen top's and the derivative's sign-off runs, side by side, killed out of memory; stopped by hand"
make-signoff-11-crc,lsc_crc,signoff,63.8,,15.0,,0,,"make signoff --release -j 12 from a fresh clone of bd74c87: SIGNOFF PASS, 27 checks; DEF equal to make-signoff-8's"
make-signoff-11-top,hacksaw_lsc,signoff,18.4,,6.0,,0,,"make-signoff-11 frozen top with --release: SIGNOFF PASS, 30 checks; DEF equal to make-signoff-8's; mutants 90%"
make-signoff-11-eco,hacksaw_lsc-eco,signoff,17.3,,6.0,,0,,"make-signoff-11 ECO with --release: SIGNOFF PASS, 31 checks; DEF equal to make-signoff-8's; make -k checks 10 of 10, make handoff four checks pass"
make-signoff-11-d128,hacksaw_lsc_128,signoff,12.4,,8.7,,0,,"make-signoff-11 derivative with --release: SIGNOFF PASS, 30 checks; DEF equal to make-signoff-9's; make d128-checks 10 of 10, make d128-handoff four checks pass"
drc-union-eco,hacksaw_lsc-eco,signoff (drc),,,,,,,"make drc-union-eco at 336fa67: 405 of 405 windows judged by the ECO's 33 passing draws (make-signoff-11's default, seeds 2 to 21 and twelve chosen seeds)"
drc-union-d128,hacksaw_lsc_128,signoff (drc),,,,,,,"make drc-union-d128 at 336fa67: 448 of 448 windows judged by 20 passing draws (make-signoff-11's default, seeds 2, 3 and seventeen chosen seeds)"
ci-336fa67,all,ci,,,,,,,".ci/run in a fresh clone, empty HOME: 11 of 11 in 434 s"
ci-a7be50a,all,ci,,,,,,,".ci/run in a fresh clone, empty HOME: 16 of 16 in 757 s (steps eco2-function, eco2-handshake and early-eco2 among them)"
eco2-4,hacksaw_lsc-eco2,eco (flow timing),-156.5,,6.5,,0,,"held patterns, new pool and credit cones behind the frozen logic; missed setup on the outbound credit inputs"
eco2-7,hacksaw_lsc-eco2,eco (flow timing),-100.1,,6.0,,0,,"whole cones of every pool and credit counter bit"
eco2-12,hacksaw_lsc-eco2,eco (flow timing),15.0,,5.7,,0,,"credit grants substituted at their roots; equiv passed on its successors eco2-13 and eco2-15"
eco2-17,hacksaw_lsc-eco2,eco (flow timing),15.7,,6.5,,0,,"with the trail_holds term; sign-off equiv failed on the DAT credit, the DAT pool and the cause between copies"
eco2-20,hacksaw_lsc-eco2,eco (flow timing),15.5,,6.5,,0,,"substituted grants and the cause between copies copied whole; 506 cells added, 113 swept, 0 moved or resized"
hacksaw_lsc_eco2-20,hacksaw_lsc-eco2,signoff,17.2,,6.0,,0,10201.2,"SIGNOFF PASS, 30 checks, with --record; mutants 90.0%, control 95.0%; IR 2.12%; power 233.9 mW"
d128-new-2,hacksaw_lsc_128,route,,,,2154,78,,"new flow run with eco/port_faults.patch: 78 router violations left, extraction stopped on 48 shorts"
d128eco-2,hacksaw_lsc_128,eco (flow timing),-570.5,,8.7,,0,,"the second ECO on release 1.3's derivative layout: trailing RSP credit grant through the 128-entry reserve tree behind trail_linkactivereq"
lsc_crc-1.4,lsc_crc,signoff,63.8,,15.0,,0,441.3,"sign-off of lsc_crc in the build of hacksaw_lsc_eco2-20: SIGNOFF PASS, 27 checks; DEF equal to release 1.3's (0cf0ddbb...)"
checks-eco2-20,hacksaw_lsc-eco2,checks,10.9,,6.5,,,,"make -k checks 10 of 10 and make handoff four checks pass on run eco2-20's layout (read-back func +17.3 ps setup at SS, +6.0 ps hold at FF)"
eco2-mutants22,hacksaw_lsc-eco2,signoff (mutants),,,,,,,"--only mutants at 4beb914: 28 of 30 (93.3%), control 95.0%; mutant 7 killed by the latency check at three credits; control 104 survives"
hacksaw_lsc_128-1.4,hacksaw_lsc_128,signoff,,,,,0,,"configuration of d342140 on release 1.3's layout (DEF 9d8f33ad...): SIGNOFF PASS, 30 checks"
d128-new-3,hacksaw_lsc_128,global route,-18.8,,,14451,,,"both patches, release 1.3's floorplan: GRT-0232 after the stage's repair (16,711 tracks); up to 133% near (58.1, 103.7) um"
d128-new-4,hacksaw_lsc_128,global route,-18.8,,,14451,,,"d128-new-3 with the stage's placement routability-driven in full: same placement, same failure"
d128-new-5,hacksaw_lsc_128,global route,-9.1,,,13007,,,"d128-new-3 at placement density 0.54: failed global route, up to 139% near (54.7, 128.8) um"
d128-new-6,hacksaw_lsc_128,final,19.0,0.0,5.6,8567,0,23401.8,"FIFO columns 3.24 um east: routed clean; routed repair -16.8 ps until two setup rounds on extracted wires; copies' pins moved 3.26 um, not kept"
d128-new-7,hacksaw_lsc_128,final,19.7,0.0,9.3,4943,0,22988.7,"u_crc_lead and u_crc_trail at the core's west edge, pins unchanged: kept (DEF b96d70a9...)"
hacksaw_lsc_128-7,hacksaw_lsc_128,signoff,21.3,,9.7,,0,12610,"commit 5362092 on d128-new-7: SIGNOFF PASS, 29 checks; d128-checks 10 of 10, d128-handoff pass"
make-signoff-12,all levels,signoff,,,,,,,"make signoff --release -j 12 from a fresh clone of 69cecad, 117 min, exit 0: lsc_crc PASS 27, hacksaw_lsc-eco2 PASS 31, hacksaw_lsc_128 PASS 30; checks 10 of 10 and hand-off pass for both; every final DEF equal to the development build's"
ci-324d7b6,all levels,ci,,,,,,,".ci/run in a fresh clone with an empty HOME: 17 of 17 steps passed in 812 s (derivative-handshake new)"
drc-union-d128-1.4,hacksaw_lsc_128,drc union,,,,,,,"21 passing draws on d128-new-7's GDS (default of hacksaw_lsc_128-7 and the 20 seeds of make drc-draws-d128): 439 of 448 windows"
eco3-1,hacksaw_lsc-eco3,eco (flow timing),15.5,,6.5,,0,,"scan join of settle[3] and settle[2] into chain_12 (7 nets rerouted), then the third patch: 131 cells added (4 hold buffers on the new chain hop), the second ECO's 126 grant cells swept, no start cell of the joined database moved or resized (DEF 006d4e21...)"
hacksaw_lsc_eco3-1,hacksaw_lsc-eco3,signoff (stopped),,,,,,,"frozen failed on frozen.except: settle[2] kept its place, so its entry matched no change; stopped after 4 minutes, entry removed"
hacksaw_lsc_eco3-2,hacksaw_lsc-eco3,signoff,16.5,,6.0,,0,10202.1,"commit a1f74cf on eco3-1: SIGNOFF PASS, 30 checks, with --record; mutants 93.3%, control 95.0%; IR 2.12%; power 233.9 mW"
checks-eco3-2,hacksaw_lsc-eco3,checks,12.7,,6.5,,,,"make -k checks 10 of 10 on eco3-1's layout: scan shift through 40 chains (chain_12 404 flops, 15,951 flops), Vt 0% SLVT of 72,707 cells"
d128-new-8,hacksaw_lsc_128,final,22.1,0.0,5.5,14353,0,23097.4,"third patch, floorplan of d128-new-7: overflow on adjusted capacity only, hottest gcell 120%, routed clean; PINS section equal to d128-new-7's (DEF 90d088f4...)"
hacksaw_lsc_128-8,hacksaw_lsc_128,signoff,25.3,,6.2,,0,12718.7,"commit a1f74cf on d128-new-8: SIGNOFF PASS, 29 checks, with --record; mutants 96.7%, control 95%; IR 1.79%; power 237.7 mW"
checks-d128-8,hacksaw_lsc_128,checks,22.2,,6.5,,,,"make d128-checks 10 of 10 and make d128-handoff four checks pass on d128-new-8 (clk chains 457 to 498 flops; read-back func +25.1 ps setup at SS, +6.2 ps hold at FF)"
drc-eco3-1.5,hacksaw_lsc-eco3,drc draws,,,,,,,"17 passing draws on eco3-1's GDS (seeds 2 to 11, 18143, 6582, 147929, 169871, 14, 725395, 19) and the sign-off default draw: all 71 windows that differ from release 1.4 drawn; make drc-union-eco3 353 of 405"
ci-4702894,all levels,ci,,,,,,,".ci/run in a fresh clone with an empty HOME: 19 of 19 steps passed, 1,080 s of steps (eco3-function and early-eco3 new)"
drc-union-d128-1.5,hacksaw_lsc_128,drc union,,,,,,,"15 passing draws on d128-new-8's GDS (default of hacksaw_lsc_128-8, seeds 2 and 3 and twelve picked seeds): 415 of 448 windows; six draws first stopped on a full disk and were run again"
make-signoff-13,all levels,signoff,,,,,,,"make signoff --release -j 12 from a fresh clone of 9cd0c5b, 133 min, exit 0: lsc_crc PASS 27, hacksaw_lsc-eco3 PASS 31 (record 35 of 35), hacksaw_lsc_128 PASS 30 (record 34 of 34); make -k checks and make d128-checks 10 of 10, both hand-offs four checks; every final DEF equal to the development build's"
drc-union-d128-1.5-all,hacksaw_lsc_128,drc union,,,,,,,"26 passing draws: make-signoff-13's default and the 25 seeds of make drc-draws-d128, on d128-new-8's GDS, equal to make-signoff-13's but for dates: 448 of 448 windows (make drc-union-d128 in make-signoff-13's clone)"
drc-union-eco3-1.5-all,hacksaw_lsc-eco3,drc union,,,,,,,"four more passing draws on eco3-1's GDS (seeds 63029 207398 56834 7097) drew the nine windows that the second ECO changed and no draw had judged: make drc-union-eco3 366 of 405; the other 39 equal release 1.2's layout"
ci-dcb8ca8,all levels,ci,,,,,,,".ci/run in a fresh clone with an empty HOME: 19 of 19 steps passed, 972 s"
