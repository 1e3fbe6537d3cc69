# HOLD REPAIR
set fast_corner FF
set hold_cells */HB*_ASAP7_75t_L        ;# delay cells, freed for hold repair alone
set hold_margin_ps 10                   ;# routing moves hold at FF by a few ps either way

# GLOBAL ROUTE
set route_adjustment 0.25               ;# the platform's figure on M2 to M7

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# GDS
# The kit ships no layout for its SRAM and register file models, so those cells stay empty in the GDS.
set gds_empty_cells {fakeram.*|fakeregfile.*}

# ROUTED ECO
set eco_hold_margin_ps 2                ;# endpoints below this at FF get a delay cell
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_hold_setup_room_ps 60
