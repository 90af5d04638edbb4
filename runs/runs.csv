run,design,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,router DRC,cell area (um2),note
crc-01,lsc_crc,synthesis,-5701,-181507,,,,840.7,XOR network mapped as a 150-gate chain
crc-02,lsc_crc,synthesis,129,0,,,,389.8,XOR networks rebuilt as trees (synthesis estimate)
crc-03,lsc_crc,global route,30,0,5,"1238 edges short, 156% peak",,441.6,67.0 x 16.2 um outline at 51%
crc-04,lsc_crc,signoff,65,0,6,none (113% peak),0,441.6,54.0 x 25.9 um outline at 36%; sign-off slack of lsc_crc-3
crc-05,lsc_crc,signoff,71,0,15,none (113% peak),0,441.8,hold margin 15 ps; lsc_crc-6 fails only gatesim (top RTL)
