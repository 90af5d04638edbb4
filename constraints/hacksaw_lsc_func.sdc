# Hacksaw-LSC top, functional mode
set ::sdc_mode func
source [file join [file dirname [info script]] hacksaw_lsc.sdc]
