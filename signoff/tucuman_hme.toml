include = "signoff/tucuman_hme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/tucuman_hme.v"
def = "build/flow/final/tucuman_hme.def"
gds = "build/flow/final/tucuman_hme.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Scan ports are declared in the RTL with scan_out tied low. The flow swaps every flop for its scan twin, stitches
# eight chains by placement and puts a lockup latch at each of the two places where chain 0 changes clock.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain wiring, the scan_en buffer tree and the lockup latches are added after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_apb"]
reason = "lockup latches where scan chain 0 passes from clk to pclk and back, each open while the clock of the flop before it is low"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the APB slave takes a transfer from apb_psel and answers in the access phase, decodes apb_paddr[11:2] and ignores apb_pprot, as the interface specification's APB registers section states"

# crossings of the micro-architecture's table
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "both edges of the core reset are sampled in clk by u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "both edges of the APB reset are sampled in pclk by u_apb_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.core_request"]
reason = "request level of the APB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.core_acknowledge"]
reason = "acknowledge level of the APB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.core_ready"]
reason = "core ready level, which ends core accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_counter", "u_apb_bridge.counter_number", "u_apb_bridge.command_table", "u_apb_bridge.command_write", "u_apb_bridge.command_index", "u_apb_bridge.data_words"]
reason = "request fields, held while the request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.response_error", "u_core_registers.entry_data"]
reason = "response fields, written with the acknowledge and held until the next request"

# In mode shift both clocks come from the tester in phase, and chain 0 passes from clk to pclk and back through
# lockup latches, each of which holds its bit for half a cycle.
[[crossing]]
scheme = "other"
from = ["scan_lockup_core", "scan_lockup_apb"]
modes = ["shift"]
reason = "scan chain 0 between clk and pclk through its lockup latches, with both clocks in phase while shifting"

# Feed points stand for a 43.2 um bump array over the block, VDD and VSS alternating, each on an M8 and M9 crossing
# of its own net. The array is centered on the die, and each point is the crossing nearest its site.
[power]
sources.VDD = [
  ["M9", 13.806, 18.510], ["M9", 13.806, 102.510], ["M9", 13.806, 192.510], ["M9", 61.806, 60.510],
  ["M9", 61.806, 150.510], ["M9", 103.806, 18.510], ["M9", 103.806, 102.510], ["M9", 103.806, 192.510],
  ["M9", 145.806, 60.510], ["M9", 145.806, 150.510], ["M9", 187.806, 18.510], ["M9", 187.806, 102.510],
  ["M9", 187.806, 192.510], ["M9", 229.806, 60.510], ["M9", 229.806, 150.510], ["M9", 277.806, 18.510],
  ["M9", 277.806, 102.510], ["M9", 277.806, 192.510], ["M9", 319.806, 60.510], ["M9", 319.806, 150.510],
]
sources.VSS = [
  ["M9", 16.806, 63.510], ["M9", 16.806, 147.510], ["M9", 58.806, 15.510], ["M9", 58.806, 105.510],
  ["M9", 58.806, 189.510], ["M9", 100.806, 63.510], ["M9", 100.806, 147.510], ["M9", 148.806, 15.510],
  ["M9", 148.806, 105.510], ["M9", 148.806, 189.510], ["M9", 190.806, 63.510], ["M9", 190.806, 147.510],
  ["M9", 232.806, 15.510], ["M9", 232.806, 105.510], ["M9", 232.806, 189.510], ["M9", 274.806, 63.510],
  ["M9", 274.806, 147.510], ["M9", 316.806, 15.510], ["M9", 316.806, 105.510], ["M9", 316.806, 189.510],
]
