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
