#!/usr/bin/env python3
# Synthesized top with gates added at two macro pins
# An AND gate on rdata_out[5] of the first REQ FIFO macro, and a second mux on
# waddr_in[2] of the CRC table macro. checks-macro-paths must fail on both.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()


def rewire(text, macro, pin, bit, new_net):
    """Connect one bit of a macro pin to new_net; return the text and the net it had."""
    start = text.index(f"\\{macro} ")
    end = text.index(");", start)
    block = text[start:end]
    match = re.search(rf"\.{pin}\(\{{([^}}]*)\}}\)", block)
    nets = [net.strip() for net in match.group(1).split(",")]
    old_net = nets[len(nets) - 1 - bit]
    nets[len(nets) - 1 - bit] = new_net
    block = block[:match.start(1)] + " " + ", ".join(nets) + " " + block[match.end(1):]
    print(f"macro-paths case: {macro}/{pin}[{bit}] moved from {old_net} to {new_net}")
    return text[:start] + block + text[end:], old_net


# Add an AND gate between the macro and its read data flop
text, read_net = rewire(text, "u_req_ordered.g_lane[0].u_lane.u_collar.g_ram128.u_ram.u_macro",
                        "rdata_out", 5, "case_read_data")

# Add a second mux between the collar mux and the macro
text, address_net = rewire(text, "u_snoop.u_crc.g_ram64.u_ram.u_macro", "waddr_in", 2, "case_address")

cells = f"""  wire case_read_data;
  wire case_address;
  AND2x2_ASAP7_75t_L case_read_and (
    .Y({read_net}),
    .A(case_read_data),
    .B(rst_n)
  );
  AO22x1_ASAP7_75t_L case_address_mux (
    .Y(case_address),
    .A1({address_net}),
    .A2(rst_n),
    .B1(scan_en),
    .B2(test_mode)
  );
endmodule
"""
index = text.rindex("endmodule")
with open(target, "w") as file:
    file.write(text[:index] + cells + text[index + len("endmodule"):].lstrip("\n"))
print(f"macro-paths case: wrote {target}")
