# Hacksaw-LSC top, scan shift mode
set ::sdc_mode shift
source [file join [file dirname [info script]] hacksaw_lsc.sdc]
