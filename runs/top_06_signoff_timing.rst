hacksaw_lsc: first sign-off timing of the routed top
====================================================

The routed layout of run top-19 (no router violation) was run through sign-off's ``slack`` and
``electrical`` checks alone, in all three modes and at the SS, TT and FF corners, with
``signoff run --only slack,electrical`` on a copy of ``signoff/hacksaw_lsc.toml`` that names the
layout's DEF. lsc_crc's typical view, which the partition's build does not write yet, was made for
the run from its final database by the flow's own view script. No other sign-off check was run.

Sign-off read the routed layout worse than the flow had::

   fail setup/func/SS: -0.011191 ns (at least 0), lead_dat_flit[566] to u_lead_port.protocol_error$_DFF_P_/D
   fail slew/func/SS: 88 pins over; worst u_outbound.out_dat_flit[206]$_DFF_P_/D 0.418 ns (at most 0.32)

The flow's last stage repaired timing only where setup or hold missed, and it never ran
``repair_design`` after global routing, so long nets placed by the global router's estimate kept their
slew. ``eco.tcl`` now also repairs slew and capacitance on extracted wires, and setup to a margin of
15 ps, before the incremental route (run top-20). A slew margin of 20% on top of that (run top-21)
inserted 418 buffers instead of 85, and the nets rerouted for them made more faults than it mended.

============================  =============  =============  =============
sign-off figure               top-19         top-20         top-21
============================  =============  =============  =============
setup WNS (ps)                -11.2          -3.6           -2.6
endpoints missing setup       1              1              1
hold WNS (ps)                 not read       +2.7           +2.9
slew pins over, SS            88             10             45
slew pins over, TT and FF     1 and 0        3 and 3        11 and 6
router violations             0              0              0
============================  =============  =============  =============

The one setup miss is an input port through the byte-enable check, ``lead_dat_flit[566]`` to
``u_lead_port.protocol_error``, with the leading copy's 425 ps budget. The remaining slew faults are
all on the leading line's wires to ``u_snoop.u_readout.bypass_b2``, which the leading port registers
drive together with the ordered SRAMs, ``u_crc_lead`` and the line buffer. Paths into and out of the
SRAMs rest on their typical view, and lsc_crc is timed by its views, not flat.

The layouts of these three runs were made before the clock hook was changed to hang the SRAMs'
clock buffers on ungated leaves only, and some SRAMs there are clocked behind a clock gate. Their
SRAM paths are therefore not those of the current scripts, and they were not used for the gate-level
BIST run.
