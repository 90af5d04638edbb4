hacksaw_lsc_128: routed repair and sign-off
===========================================

The layout of run 8 (``runs/d128_02_placement.rst``) went to sign-off first. Its flow had repaired
setup with no margin after the tree and at global route, and to 15 ps at the routed stage, as the
released top does.

First sign-off: two port paths
------------------------------

Run signoff-d128-1 (``signoff run signoff/hacksaw_lsc_128.toml --only`` the layout, timing and
power checks; stopped in the constraint audit to free the machine) passed size, structure,
placement, grid, crossings, lvs, equiv, macros, parasitics, electrical, corners, power, routing and
ir, and failed slack::

  fail setup/func/SS: -0.012446 ns (at least 0), lead_dat_flit[518] to u_lead_port.protocol_error$_DFF_P_/D;
       3 of 43057 endpoints miss, by 0.01852 ns in all
  fail hold/bist/FF: -0.016214 ns (at least 0), bist_start to u_bist_ctrl.running$_DFFE_PP_/D;
       2 of 43070 endpoints miss, by 0.02736 ns in all

The setup path counts its input budget from the mean clock arrival at the registers (329.5 ps at
SS), while ``protocol_error`` is clocked at 295 ps, and four hold buffers (70 ps) stand on the input's
stem ahead of the input buffer, which feeds both the port register and the protocol check. The flow's
last stage had left this path at -4.3 ps, so sign-off read it 8 ps worse. The hold path is live only
in the BIST mode, which the flow does not time: ``bist_mode`` holds it off in the functional
constraints, and the controller's flop is clocked 48 ps after the mean at FF.

Fixes
-----

* A first attempt took the hold buffers off the stems of input paths within the margin and kept the
  stems from new ones (run d128-flow-9a). Hold repair then put 1,212 buffers on the loads instead and
  the flow's last stage fell to -14.5 ps (``lead_req_flitv`` to ``protocol_error``). It was not
  kept.
* Run d128-flow-9 repairs setup to 20 ps after the tree and at global route
  (``flow(setup_margin)`` in ``flow/hacksaw_lsc_128/setup.tcl``), and to 25 ps at the routed stage,
  and repairs hold once more in the BIST mode at the routed stage (``flow/hacksaw_lsc_128/eco.tcl``:
  the BIST constraints, which differ from the functional ones only in the value of ``bist_mode``).
  Its placement is run 8's.

===============================  =============  =============
flow figure, slow corner         run 8          run 9
===============================  =============  =============
global route overflow            7,888 tracks   7,638 tracks
routed setup                     -19.3 ps       -1.7 ps
final setup                      -4.3 ps        +9.3 ps
final hold                       +8.6 ps        +8.8 ps
router DRC                       0              0
cells at the end                 79,858         77,651
===============================  =============  =============

Sign-off of run 9 is run signoff-d128-2 below.

Second sign-off and make-signoff-9
----------------------------------

Run signoff-d128-2 (the full sign-off of run 9's layout) passed every check up to mutants (slack 63
of 63, gatesim 24 of 24, drc, mutants) and was killed by the kernel's out-of-memory killer in the
constraint audit, with two more top-level sign-offs of run make-signoff-9 on the machine. Those two,
the frozen top's and the derivative's, were killed too. Run again by hand in make-signoff-9's build
(fresh clone of 5b2b331, whose derivative DEF equals run 9's byte for byte), the derivative passed 29
checks and failed ``record`` alone::

  error run: runs/signoff.csv has no row for hacksaw_lsc_128: run once with --record, and commit it
  SIGNOFF FAIL hacksaw_lsc_128 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

==================================  =============  =============  =============
sign-off figure                     SS             TT             FF
==================================  =============  =============  =============
setup, func and bist                +12.4 ps       +128.8 ps      +187.5 ps
setup, shift                        +674.0 ps
hold, func, shift and bist          +28.5 ps       +16.0 ps       +8.7 ps
==================================  =============  =============  =============

IR drop 1.76% (2 mW a macro, estimate), power 237.0 mW at TT (180.1 mW in the macros and CRC
blocks), mutants 93.3% with control 100% (survivors 12 and 13, as on the released RTL), bench snoop
rates at 120 cycles of skew 1,000 and 1,000 per 1,000 cycles, die 40,897 um2. The lead input paths
that missed in signoff-d128-1 now lead the slack at +12.4 ps; the BIST start path meets hold.

A third run in the same build with ``--record`` (run make-signoff-9-d128-record) wrote the
derivative's 32 rows of ``runs/signoff.csv``::

  SIGNOFF PASS hacksaw_lsc_128: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
