# CRC-32 partition

crc_TOP := lsc_crc
crc_RTL := rtl/lsc_crc.sv
crc_SDC := constraints/lsc_crc_func.sdc
crc_BUILD := build/crc
crc_IMAGE_WIDTH := 1600
crc_CLOCKS := clk
crc_SCAN_OUTPUTS := scan_out
crc_SCAN_CONSTANTS := scan_en=0
crc_SCAN_BENCH := tests/lsc_crc_scan_tb.sv
crc_SCAN_TOP := lsc_crc_scan_tb

$(eval $(call flow_design,crc,lsc_crc))
