hacksaw_lsc: a floorplan for the east-west traffic
==================================================

Sign-off run make-signoff-2 (commit fa5be3c) left 19 slew pins over the Liberty limit of 0.32 ns at
SS, 3 at TT and 2 at FF, on 13 nets. Repairs on the routed and the globally routed layout moved them
without closing them (``runs/top_09_slew_eco.rst``). This record finds their cause in the floorplan
and compares four floorplans at global route. Every run started from the same synthesized netlist,
with four threads, and changed only ``flow/hacksaw_lsc/macros.tcl``.

Where the failing nets run
--------------------------

The SRAMs are 8.36 um wide and 28 or 33.6 um tall, and over them only M1 to M4 are closed. M5 and M7
run north to south, so M6 is the only layer that crosses an SRAM from east to west. In the floorplan
of make-signoff-2 the twelve FIFO macros, the eight line-buffer macros and the payload and CRC pair
stood in six columns of pairs, side by side from x = 59 to 245 um, between y = 38 and 108 um. Each
pair faces its pins into the 9.18 um channel between its two macros; the 5.94 um gap between two
columns holds no pin.

The failing nets were read from the final database with sign-off's SS parasitics (driver and loads,
and the logic that the buffers stand between):

=============================  =========================  =========================  ================================
net (worst pin)                driver at (um), in         loads at (um), in          carries
=============================  =========================  =========================  ================================
net2123 (load_slew28882/A)     165, 85, line channel 1    197, 85, line channel 2    leading line to ``B2``
net28835 (output8232/A)        173, 74, line channel 1    246, 74, east strip        ``out_dat_flit`` to its pin
net28836, net28838 (output*)   183, 74 and 60, gap        246, east strip            ``out_dat_flit`` to its pin
net28830, -31, -32, -40        107 to 139, FIFO columns   161 to 184, channel, gap   ``T5`` to the outbound mux
net28847, -46, -54             154 to 186, gap            185 to 217, gaps           leading line to ``B2``
net28833 (s2_lead[108]/D)      184, 54, gap               245, 57, east strip        admission to the readout
net28852 (rebuffer4547/A)      133, 61, FIFO channel      150 to 185, gaps           BIST command to the collars
=============================  =========================  =========================  ================================

Eight of the 13 nets have an end in the gap between the two line-buffer columns (x = 181 to 187 um),
and every one crosses at least one SRAM. The placer put the outbound multiplexers, the ``B2``
registers and the repair buffers there because the gap lies on the straight line between their
sources in the FIFO columns and their loads at the east edge, and placement does not know that a
cell in the gap reaches east or west only on M6 over an SRAM.

What crosses the line buffer
----------------------------

Nets that cross the line x = 184 um, the middle of the line buffer, counted on the routed layout by
the band of their crossing (north of the SRAMs, through them between y = 44 and 102 um, south):

=============================================  =====  ====  =====
traffic                                        north  band  south
=============================================  =====  ====  =====
outbound registers to the east pins            241    129   87
``T5`` and the readout into the outbound mux   30     153   164
line read data to ``u_crc_buf``                293    4     0
leading line to ``B2`` and the line writes     112    140   22
snoop table and readout, other                 95     119   146
FIFO control, trailing port, fill bus, clocks  195    149   490
all                                            966    694   909
=============================================  =====  ====  =====

Through the band, M6 offers 911 tracks between y = 44 and 102 um, and 837 once the supply straps
(0.288 um every 4.32 um) are out; the router's 25% reserve leaves 628. Over each line-buffer macro
the routed layout carries 235 to 283 M6 wires on 438 tracks, and the east-west gcells over the
upper line-buffer macros and at the corner of ``u_crc_buf`` are the most congested of the die
(``runs/top_11_congestion_columns.png``: congested gcells in orange to red, SRAMs and blocks in blue).
So the line buffer stands across the path of the 804 outbound nets and 274 leading-line nets that
cross it, and the band through it is nearly full before the routed repair adds its buffers.

Four floorplans at global route
-------------------------------

Each was judged at global route against the global route stage of make-signoff-2, whose synthesized
netlist is the same to the byte: the overflow of the first routes, the tracks over the adjusted capacity at
the end, the share of the die over 100%, and after the stage's timing repair the worst setup slack
and the slew violations on the global-route estimate.

==============  ==============================================  ============  ===============  ======  ========  =========
run             floorplan                                       first routes  end              >100%   WNS (ps)  slew pins
==============  ==============================================  ============  ===============  ======  ========  =========
make-signoff-2  columns (make-signoff-2)                        204,716       8,791            5.7%    -5.4      195
top-31          columns, gaps between columns blocked           203,173       GRT-0116         9.6%
top-32          columns, 9.18 um channel across the line        189,107       10,528           5.5%    -43.9     191
                buffer, gaps blocked
top-33          rows along the north and south edges, table     164,319       GRT-0116         4.5%
                column beside the FIFO columns
top-34          rows: line buffer along the south edge, table   140,983       2,730            2.2%    +7.9      168
                pair and ``u_crc_buf`` along the north edge
==============  ==============================================  ============  ===============  ======  ========  =========

* top-31 keeps cells out of the pinless gaps (hard blockages up to the end caps of their rows). The
  cells that stood there moved to the pin channels and to the band north of the line buffer, and
  routing failed at the corner of ``u_crc_buf``: 1,316 nets must cross into the area north-east of
  (201.8, 104.3) um, against 1,232 tracks (``runs/top_11_congestion_gaps.png``).
* top-32 adds a 9.18 um routing channel between the two pairs of each line-buffer column, sized for
  the 694 nets through the band at 44 tracks a micron on M2, M4 and M6. Congestion stayed where it
  was, and setup lost 38 ps on the longer detours around the taller columns.
* top-33 moves the line buffer out of the band into rows along the north and south edges, but its
  table column and the west pairs of both rows stood at the same x, just east of the FIFO columns:
  a wall across the outbound traffic, and routing failed there (2,821 nets against 2,921 tracks
  across the edge of the west part).
* top-34 leaves the band east of the FIFO columns without an SRAM. The line buffer stands in one row
  of four pairs along the south edge, inside the fill-bus fence and ending at the outbound pin lane,
  and the payload and CRC pair stands beside ``u_crc_buf`` along the north edge, ``u_crc_buf`` now
  facing south towards the band. Pairs in a row stand 2.16 um apart, which leaves no row for cells
  between them, and the gaps between the FIFO columns stay blocked as in top-31. The first routes overflow by a third less, the end by a third of make-signoff-2's, and the
  remaining congestion is at the corner of the first south pair and the last FIFO column (145.9,
  38.8) um (``runs/top_11_congestion_rows.png``).

top-34 is the only one with less congestion and better timing than make-signoff-2 at global route, so it
went on to detailed routing.

Detailed routing and sign-off
-----------------------------

``signoff run --only slack,electrical`` on the routed layouts:

==============  ===================================================  =========  ========  ==================================
run             layout                                               setup ps   hold ps   slew at SS (TT, FF)
==============  ===================================================  =========  ========  ==================================
make-signoff-2  columns (make-signoff-2)                             +41.4      +7.9      19 pins, worst 0.444 ns (3, 2)
top-34          rows, 5.94 um between FIFO columns, gaps blocked     +19.1      +7.5      16 pins, worst 0.486 ns (8, 7)
top-35          top-34 with the routed repair below                  +16.8      +7.5      1 pin, 0.355 ns (1, 1)
top-36          rows, 2.16 um between FIFO columns, 40 scan chains   +40.2      +6.7      none
==============  ===================================================  =========  ========  ==================================

In top-34 every pin over the limit was on a buffer that the routed repair had put in (BUFx2 or BUFx3),
driving a net from a FIFO channel to the band whose route came out three to seven times its pin
distance: the net had to leave the channel over the SRAM east of it on M6, where most of the
remaining congestion stood. Two changes follow from it:

* The routed repair now extracts with the kit's cut resistances, as sign-off does, and sizes up the
  drivers of nets that still miss within their kind (``flow/hacksaw_lsc/eco.tcl``), which needs no
  new net. On top-34's layout it took 16 pins at SS to 1 (top-35, run so-35). The pin left is a
  ``T5`` register input whose buffer it had sized up twice.
* The gaps between the FIFO columns are closed to 2.16 um, two row halos, so that no row lies in
  them, and the ordered block ends 7.6 um further west. The first south pair then stands clear of the
  last FIFO column, whose corner had held the tightest gcells, and global routing has 0.8% of the die
  over 100% (2,336 tracks over capacity, setup +22.9 ps). The routed layout of top-36, which also
  has the 40 scan chains, had no slew or capacitance miss on the flow's extraction with the cut
  resistances, so the routed repair had nothing to do. Sign-off (run so-36) passes slack in every
  mode at SS, TT and FF and slew everywhere.

Run so-36 failed one more item of electrical: the input ``out_req_lcrdv`` met logic with no buffer,
because timing repair at the clock tree stage had removed the buffer that repair had put behind it.
The port buffers are now kept from later repair (``set_dont_touch`` after ``buffer_ports``).
