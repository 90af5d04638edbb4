# Hacksaw-LSC power grid above M6

# Add the upper straps and the mesh
# M8 and M9 form the mesh that the SoC grid feeds about every 30 um, at the pitches and
# widths that the power grid document derives.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.336 -pitch 5.76 -offset 1.44
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# Connect them
# pdngen's default via arrays break the kit's cut spacing between M6 and M7 and between M8
# and M9, so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs' supply pins
# M5 is the only layer that crosses their horizontal M4 pins. Each orientation gets its own
# grid, so that the straps keep clear of the pin edge (the west edge, or the east one when
# mirrored): a strap over the pin edge put its M4 via ends between the pins and shorted
# them in detailed routing. Seven straps, four of one net and three of the other, stand
# over every macro.
foreach {orientation offset} {R0 1.0 MY 0.2} {
    define_pdn_grid -macro -name sram_$orientation -cells {fakeregfile_128x64 fakeregfile_64x64} \
        -orient $orientation -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid sram_$orientation -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 \
        -offset $offset -number_of_straps 7
    add_pdn_connect -grid sram_$orientation -layers {M4 M5}
    add_pdn_connect -grid sram_$orientation -layers {M5 M6}
}

# Join lsc_crc's M6 supply straps from M7
define_pdn_grid -macro -name crc -cells lsc_crc -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid crc -layers {M6 M7} -cut_pitch {0.078 0.078}

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the grid analysis. These are the kit's
# extraction values, in the platform's kilohm per micron.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
