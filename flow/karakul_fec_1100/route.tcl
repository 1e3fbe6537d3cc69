source [file dirname [info script]]/../karakul_fec/route.tcl

# SLEW ON ROUTED WIRES
# The transmit FIFO's gate copies share the scan_en branches of their gates and spread about 50 um north of
# them. Run P32 routed those branches to 363 ps at SS and 392 ps at FF against the kit's 320 ps, where the
# placement estimate had 163 ps, so repair_design left them. Pins over sign-off's 320 ps less the 10% repair
# margin get a buffer of their own on the routed database.
set routed_slew_target_ps 288
set routed_slew_buffer BUFx6f_ASAP7_75t_L
