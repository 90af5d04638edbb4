# CRC-32 partition

crc_TOP := lsc_crc
crc_RTL := rtl/lsc_crc.sv
crc_SDC := constraints/lsc_crc_func.sdc
crc_BUILD := build/crc
crc_IMAGE_RESOLUTION := 0.03

$(eval $(call flow_design,crc,lsc_crc))
