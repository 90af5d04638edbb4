hacksaw_lsc: copy controls beside the credit logic
==================================================

The first placement of the top (run top-01) used the RTL at 64 snoop entries, with the outline sized
from its synthesis (264.6 x 147.15 um, 49.9% after scan) and lsc_crc by its routed abstract and a
placeholder Liberty (600 ps of setup on the data pins). Each copy's valid, link and credit pins stood
at the west end of its edge, before the REQ and DAT bits. Timing-driven placement missed by 146.6 ps on
14 endpoints, all but one from the trailing copy's controls::

   Startpoint: trail_linkactivereq (input port clocked by clk)
   Endpoint: u_outbound.pool_req[3]$_DFF_P_
                         515.0  515.0 ^ input external delay
     1    9.2   38.1   12.6  527.6 ^ trail_linkactivereq (in)
     ...  four inverters of repeaters to 672.7, then AND3, AND2, three FAx1, NOR2
                               1025.0   data arrival time
                               -146.6   slack (VIOLATED)

The pin stood at the south-west corner and the outbound credit pool, which the trailing copy's credits
come from, stands by the outbound port in the east. The wire took 145 ps of the 428 ps that the 515 ps
budget leaves. The controls now follow the RSP bits at the east end of each copy's span (x 106 to 159
um), and the outbound port's controls stand at the south end of the east edge, so that the trailing
credit loop stays in the south-east corner. The REQ and DAT bits keep their places over the macro
columns that hold them.

====================  ======================  ======================
figure                controls at west end    controls at east end
====================  ======================  ======================
WNS at placement      -146.6 ps               +18.1 ps
TNS at placement      -583.5 ps               0
failing endpoints     14                      0
WNS after repair      not run                 -44.5 ps (run top-03)
====================  ======================  ======================

The paths that now limit the placement are the same inputs through six to eight gates into the credit
counters (+18.1 ps), and after repair one path inside the snoop readout, from
``u_snoop.u_readout.s1_first`` to ``u_snoop.u_readout.pending`` through 21 gates (-44.5 ps). Both are
RTL depth, not wire. Clocks were ideal; the clock tree and the partition's real views were not part of
these runs.
