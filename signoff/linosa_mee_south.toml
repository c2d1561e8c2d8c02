include = "signoff/linosa_mee.limits.toml"
design = "design.json"
patience = 3

[vars]
variant = "south"
layout = "final"

[files]
synth = "build/linosa_mee-$variant/1_synth.v"
def = "build/linosa_mee-$variant/$layout.def"
gds = "build/linosa_mee-$variant/final.gds"

# Frozen against the base's routed layout
# The revision places and routes the base's netlist again, so only sizes, buffers and the scan
# order may change. The south pins move up with the die's south edge and keep only their order,
# which the project's pin check holds; every other pin keeps its shape and layer.
[frozen]
start = "build/linosa_mee-base/final.def"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["key_*", "ring_*", "scan_*", "clk_ring", "rst_ring_n"]
reason = "the south pins sit on the die's south edge, which the revision raises by the key manager's strip"

# Die area
# The base's die, notch included, has the bounding box 2690.54 x 2018.24 um (5,430,155.45 um2) in
# its final DEF. The strip is 3% of the core height of 1996.48 um, 59.89 um, rounded up to 23
# rows of 2.72 um, which is 62.56 um, and the revision's DEF starts its die at y = 62.56 um.
# Its bounding box may be at most 2690.54 x (2018.24 - 62.56) = 5,261,835.27 um2.
[[goal]]
figure = "die_area_um2"
max = 5261835.3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout reads copies of the kit's LEFs with a gate area on every input, for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_models.sv"]
lef = "build/linosa_mee-$variant/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/sram_models.sv"]
lef = "build/linosa_mee-$variant/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["u_ram_ctrl.*.u_macro/addr0*", "u_ram_ctrl.*.u_macro/addr1*", "u_ram_ctrl.*.u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell of the kit drives; the SDC's 1.5 ns holds instead"

[power]
macro_mw."sky130_sram_2kbyte_1rw1r_32x512_8" = 8.0
macro_mw."sky130_sram_1kbyte_1rw1r_8x1024_8" = 8.0

# Settings and status cross between clk and clk_ring by request and acknowledge handshakes.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_settings.acknowledge", "u_ring.u_settings.request", "u_ring.u_state.acknowledge", "u_ring.u_state.request"]
reason = "request and acknowledge of the two ring handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_state.held_data", "u_ring.u_settings.held_data"]
to = ["u_ring.u_state.dst_data", "u_ring.u_settings.dst_data"]
reason = "held by the source while its request is up; the destination loads it only after the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_ram_hprot", "ahb_nvm_hprot", "ahb_ram_hmastlock", "ahb_nvm_hmastlock"]
reason = "AHB-Lite protection and lock carry nothing for this slave; the interface specification says they are ignored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# Budgets the locked limits leave open: the resets in func, scan in func, and the functional
# ports in shift mode, where only scan shifting is timed.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
