# Functional mode of linosa_mee
set core_period 10.0
set ring_period 40.0
set scan_level 0
source [file join [file dirname [info script]] common.sdc]

# Bus ports
set bus_budget 4.5
port_budget $core_side $bus_budget {ahb_ram_* ahb_nvm_*}

# NVM controller port
port_budget $core_side 4.0 {nvm_*}

# Key and entropy ports
port_budget $core_side 3.5 {key_* ent_*}

# Alarm
port_budget $core_side 4.5 {alarm_*}

# Register ring
port_budget $ring_side 16.0 {ring_*}

# Resets
# Both resets leave the system's reset controller from a register on their own clock, as the bus
# reset does, so rst_n gets the bus budget of 4.5 ns and rst_ring_n the ring budget of 16 ns. That
# leaves about 5 ns for the core reset's buffer tree at the slow corner, over twice what it needs.
port_budget $core_side 4.5 {rst_n}
port_budget $ring_side 16.0 {rst_ring_n}

# Scan ports
# They carry nothing in this mode but stay timed, with the bus budget on clk and the ring budget
# on clk_ring.
port_budget $core_side 4.5 $core_scan_ports
port_budget $ring_side 16.0 $ring_scan_ports
