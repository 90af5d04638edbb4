# Hacksaw-LSC top, at-speed BIST mode
set ::sdc_mode bist
source [file join [file dirname [info script]] hacksaw_lsc.sdc]
