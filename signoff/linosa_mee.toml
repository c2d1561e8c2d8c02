include = "signoff/linosa_mee.limits.toml"
name = "linosa_mee-$variant$trial"
design = "design.json"
patience = 3

[vars]
variant = "base"
layout = "final"
# A trial's runs carry its tag in their name, so that signoff/pending can list what only the
# trial misses: CI's capped detailed route, before the ECO rounds, takes "-capped".
trial = ""

[files]
synth = "build/linosa_mee-$variant/1_synth.v"
def = "build/linosa_mee-$variant/$layout.def"
gds = "build/linosa_mee-$variant/final.gds"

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
