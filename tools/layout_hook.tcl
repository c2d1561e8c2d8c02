# Router settings kept out of the flow scripts

# The router buffers nets into reset pins against crosstalk, which no sign-off limit asks for.
# On rst_n that added a dozen repeaters to every branch of the tree and cost 2 ns of recovery.
set_signoff_parts -noise_cures 0

# Price of area in setup repair: percent of area that one percent of the period is worth
proc price_repair_area {percent} {
    set_opt_config -area_per_period $percent
}

# Repair that keeps a netlist's logic: no pin swaps, no rebuilt cones, the netlist's inverters
# and tie cells kept, so that only sizes and buffers change
proc keep_repair_logic {} {
    set_opt_config -keep_logic 1 -keep_tie_cells 1
}
