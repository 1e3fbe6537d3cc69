# DESIGN
# The 1,100 MHz grade is the 1.0 GHz tile's design and flow with a faster core clock, so every setting of
# that tile holds unless it is set again below.
source [file dirname [info script]]/../karakul_fec/setup.tcl

# SYNTHESIS
set synth_period_ps 1000

# OUTLINE
# The grade drops into the slots of the 1.0 GHz tile, so its die, core, pins and macro places are that tile's
# (release 1.2) and are not derived from the grade's synthesis.
set die_width 197.856
set die_height 200.880
set released_abstract releases/1.3/views/karakul_fec.lef
