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
# eight chains by placement, orders them again by clock leaf once the tree stands, and puts a lockup latch at each of
# the two places where chain 0 changes clock.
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

# Feed points stand for a 43.2 um bump array centred on the die, VDD and VSS alternating. Each bump is a 16 um pad
# that meets every crossing of its own net's M8 and M9 straps under it, since a single point on the thin M9 would
# put the bump's own spreading resistance into the block's drop. The points are written by scripts/bump_points.py
# from the routed layout's straps.
[power]
sources.VDD = [
  ["M9", 7.806, 12.510], ["M9", 7.806, 18.510], ["M9", 7.806, 24.510], ["M9", 13.806, 12.510],
  ["M9", 13.806, 18.510], ["M9", 13.806, 24.510], ["M9", 19.806, 12.510], ["M9", 19.806, 18.510],
  ["M9", 19.806, 24.510], ["M9", 7.806, 96.510], ["M9", 7.806, 102.510], ["M9", 7.806, 108.510],
  ["M9", 13.806, 96.510], ["M9", 13.806, 102.510], ["M9", 13.806, 108.510], ["M9", 19.806, 96.510],
  ["M9", 19.806, 102.510], ["M9", 19.806, 108.510], ["M9", 7.806, 186.510], ["M9", 7.806, 192.510],
  ["M9", 7.806, 198.510], ["M9", 13.806, 186.510], ["M9", 13.806, 192.510], ["M9", 13.806, 198.510],
  ["M9", 19.806, 186.510], ["M9", 19.806, 192.510], ["M9", 19.806, 198.510], ["M9", 55.806, 54.510],
  ["M9", 55.806, 60.510], ["M9", 55.806, 66.510], ["M9", 61.806, 54.510], ["M9", 61.806, 60.510],
  ["M9", 61.806, 66.510], ["M9", 67.806, 54.510], ["M9", 67.806, 60.510], ["M9", 67.806, 66.510],
  ["M9", 55.806, 144.510], ["M9", 55.806, 150.510], ["M9", 55.806, 156.510], ["M9", 61.806, 144.510],
  ["M9", 61.806, 150.510], ["M9", 61.806, 156.510], ["M9", 67.806, 144.510], ["M9", 67.806, 150.510],
  ["M9", 67.806, 156.510], ["M9", 97.806, 12.510], ["M9", 97.806, 18.510], ["M9", 97.806, 24.510],
  ["M9", 103.806, 12.510], ["M9", 103.806, 18.510], ["M9", 103.806, 24.510], ["M9", 109.806, 12.510],
  ["M9", 109.806, 18.510], ["M9", 109.806, 24.510], ["M9", 97.806, 96.510], ["M9", 97.806, 102.510],
  ["M9", 97.806, 108.510], ["M9", 103.806, 96.510], ["M9", 103.806, 102.510], ["M9", 103.806, 108.510],
  ["M9", 109.806, 96.510], ["M9", 109.806, 102.510], ["M9", 109.806, 108.510], ["M9", 97.806, 186.510],
  ["M9", 97.806, 192.510], ["M9", 97.806, 198.510], ["M9", 103.806, 186.510], ["M9", 103.806, 192.510],
  ["M9", 103.806, 198.510], ["M9", 109.806, 186.510], ["M9", 109.806, 192.510], ["M9", 109.806, 198.510],
  ["M9", 139.806, 54.510], ["M9", 139.806, 60.510], ["M9", 139.806, 66.510], ["M9", 145.806, 54.510],
  ["M9", 145.806, 60.510], ["M9", 145.806, 66.510], ["M9", 151.806, 54.510], ["M9", 151.806, 60.510],
  ["M9", 151.806, 66.510], ["M9", 139.806, 144.510], ["M9", 139.806, 150.510], ["M9", 139.806, 156.510],
  ["M9", 145.806, 144.510], ["M9", 145.806, 150.510], ["M9", 145.806, 156.510], ["M9", 151.806, 144.510],
  ["M9", 151.806, 150.510], ["M9", 151.806, 156.510], ["M9", 181.806, 12.510], ["M9", 181.806, 18.510],
  ["M9", 181.806, 24.510], ["M9", 187.806, 12.510], ["M9", 187.806, 18.510], ["M9", 187.806, 24.510],
  ["M9", 193.806, 12.510], ["M9", 193.806, 18.510], ["M9", 193.806, 24.510], ["M9", 181.806, 96.510],
  ["M9", 181.806, 102.510], ["M9", 181.806, 108.510], ["M9", 187.806, 96.510], ["M9", 187.806, 102.510],
  ["M9", 187.806, 108.510], ["M9", 193.806, 96.510], ["M9", 193.806, 102.510], ["M9", 193.806, 108.510],
  ["M9", 181.806, 186.510], ["M9", 181.806, 192.510], ["M9", 181.806, 198.510], ["M9", 187.806, 186.510],
  ["M9", 187.806, 192.510], ["M9", 187.806, 198.510], ["M9", 193.806, 186.510], ["M9", 193.806, 192.510],
  ["M9", 193.806, 198.510], ["M9", 223.806, 54.510], ["M9", 223.806, 60.510], ["M9", 223.806, 66.510],
  ["M9", 229.806, 54.510], ["M9", 229.806, 60.510], ["M9", 229.806, 66.510], ["M9", 235.806, 54.510],
  ["M9", 235.806, 60.510], ["M9", 235.806, 66.510], ["M9", 223.806, 144.510], ["M9", 223.806, 150.510],
  ["M9", 223.806, 156.510], ["M9", 229.806, 144.510], ["M9", 229.806, 150.510], ["M9", 229.806, 156.510],
  ["M9", 235.806, 144.510], ["M9", 235.806, 150.510], ["M9", 235.806, 156.510], ["M9", 271.806, 12.510],
  ["M9", 271.806, 18.510], ["M9", 271.806, 24.510], ["M9", 277.806, 12.510], ["M9", 277.806, 18.510],
  ["M9", 277.806, 24.510], ["M9", 283.806, 12.510], ["M9", 283.806, 18.510], ["M9", 283.806, 24.510],
  ["M9", 271.806, 96.510], ["M9", 271.806, 102.510], ["M9", 271.806, 108.510], ["M9", 277.806, 96.510],
  ["M9", 277.806, 102.510], ["M9", 277.806, 108.510], ["M9", 283.806, 96.510], ["M9", 283.806, 102.510],
  ["M9", 283.806, 108.510], ["M9", 271.806, 186.510], ["M9", 271.806, 192.510], ["M9", 271.806, 198.510],
  ["M9", 277.806, 186.510], ["M9", 277.806, 192.510], ["M9", 277.806, 198.510], ["M9", 283.806, 186.510],
  ["M9", 283.806, 192.510], ["M9", 283.806, 198.510], ["M9", 313.806, 54.510], ["M9", 313.806, 60.510],
  ["M9", 313.806, 66.510], ["M9", 319.806, 54.510], ["M9", 319.806, 60.510], ["M9", 319.806, 66.510],
  ["M9", 325.806, 54.510], ["M9", 325.806, 60.510], ["M9", 325.806, 66.510], ["M9", 313.806, 144.510],
  ["M9", 313.806, 150.510], ["M9", 313.806, 156.510], ["M9", 319.806, 144.510], ["M9", 319.806, 150.510],
  ["M9", 319.806, 156.510], ["M9", 325.806, 144.510], ["M9", 325.806, 150.510], ["M9", 325.806, 156.510],
]
sources.VSS = [
  ["M9", 10.806, 57.510], ["M9", 10.806, 63.510], ["M9", 10.806, 69.510], ["M9", 16.806, 57.510],
  ["M9", 16.806, 63.510], ["M9", 16.806, 69.510], ["M9", 22.806, 57.510], ["M9", 22.806, 63.510],
  ["M9", 22.806, 69.510], ["M9", 10.806, 141.510], ["M9", 10.806, 147.510], ["M9", 10.806, 153.510],
  ["M9", 16.806, 141.510], ["M9", 16.806, 147.510], ["M9", 16.806, 153.510], ["M9", 22.806, 141.510],
  ["M9", 22.806, 147.510], ["M9", 22.806, 153.510], ["M9", 52.806, 9.510], ["M9", 52.806, 15.510],
  ["M9", 52.806, 21.510], ["M9", 58.806, 9.510], ["M9", 58.806, 15.510], ["M9", 58.806, 21.510],
  ["M9", 64.806, 9.510], ["M9", 64.806, 15.510], ["M9", 64.806, 21.510], ["M9", 52.806, 99.510],
  ["M9", 52.806, 105.510], ["M9", 52.806, 111.510], ["M9", 58.806, 99.510], ["M9", 58.806, 105.510],
  ["M9", 58.806, 111.510], ["M9", 64.806, 99.510], ["M9", 64.806, 105.510], ["M9", 64.806, 111.510],
  ["M9", 52.806, 183.510], ["M9", 52.806, 189.510], ["M9", 52.806, 195.510], ["M9", 58.806, 183.510],
  ["M9", 58.806, 189.510], ["M9", 58.806, 195.510], ["M9", 64.806, 183.510], ["M9", 64.806, 189.510],
  ["M9", 64.806, 195.510], ["M9", 94.806, 57.510], ["M9", 94.806, 63.510], ["M9", 94.806, 69.510],
  ["M9", 100.806, 57.510], ["M9", 100.806, 63.510], ["M9", 100.806, 69.510], ["M9", 106.806, 57.510],
  ["M9", 106.806, 63.510], ["M9", 106.806, 69.510], ["M9", 94.806, 141.510], ["M9", 94.806, 147.510],
  ["M9", 94.806, 153.510], ["M9", 100.806, 141.510], ["M9", 100.806, 147.510], ["M9", 100.806, 153.510],
  ["M9", 106.806, 141.510], ["M9", 106.806, 147.510], ["M9", 106.806, 153.510], ["M9", 142.806, 9.510],
  ["M9", 142.806, 15.510], ["M9", 142.806, 21.510], ["M9", 148.806, 9.510], ["M9", 148.806, 15.510],
  ["M9", 148.806, 21.510], ["M9", 154.806, 9.510], ["M9", 154.806, 15.510], ["M9", 154.806, 21.510],
  ["M9", 142.806, 99.510], ["M9", 142.806, 105.510], ["M9", 142.806, 111.510], ["M9", 148.806, 99.510],
  ["M9", 148.806, 105.510], ["M9", 148.806, 111.510], ["M9", 154.806, 99.510], ["M9", 154.806, 105.510],
  ["M9", 154.806, 111.510], ["M9", 142.806, 183.510], ["M9", 142.806, 189.510], ["M9", 142.806, 195.510],
  ["M9", 148.806, 183.510], ["M9", 148.806, 189.510], ["M9", 148.806, 195.510], ["M9", 154.806, 183.510],
  ["M9", 154.806, 189.510], ["M9", 154.806, 195.510], ["M9", 184.806, 57.510], ["M9", 184.806, 63.510],
  ["M9", 184.806, 69.510], ["M9", 190.806, 57.510], ["M9", 190.806, 63.510], ["M9", 190.806, 69.510],
  ["M9", 196.806, 57.510], ["M9", 196.806, 63.510], ["M9", 196.806, 69.510], ["M9", 184.806, 141.510],
  ["M9", 184.806, 147.510], ["M9", 184.806, 153.510], ["M9", 190.806, 141.510], ["M9", 190.806, 147.510],
  ["M9", 190.806, 153.510], ["M9", 196.806, 141.510], ["M9", 196.806, 147.510], ["M9", 196.806, 153.510],
  ["M9", 226.806, 9.510], ["M9", 226.806, 15.510], ["M9", 226.806, 21.510], ["M9", 232.806, 9.510],
  ["M9", 232.806, 15.510], ["M9", 232.806, 21.510], ["M9", 238.806, 9.510], ["M9", 238.806, 15.510],
  ["M9", 238.806, 21.510], ["M9", 226.806, 99.510], ["M9", 226.806, 105.510], ["M9", 226.806, 111.510],
  ["M9", 232.806, 99.510], ["M9", 232.806, 105.510], ["M9", 232.806, 111.510], ["M9", 238.806, 99.510],
  ["M9", 238.806, 105.510], ["M9", 238.806, 111.510], ["M9", 226.806, 183.510], ["M9", 226.806, 189.510],
  ["M9", 226.806, 195.510], ["M9", 232.806, 183.510], ["M9", 232.806, 189.510], ["M9", 232.806, 195.510],
  ["M9", 238.806, 183.510], ["M9", 238.806, 189.510], ["M9", 238.806, 195.510], ["M9", 268.806, 57.510],
  ["M9", 268.806, 63.510], ["M9", 268.806, 69.510], ["M9", 274.806, 57.510], ["M9", 274.806, 63.510],
  ["M9", 274.806, 69.510], ["M9", 280.806, 57.510], ["M9", 280.806, 63.510], ["M9", 280.806, 69.510],
  ["M9", 268.806, 141.510], ["M9", 268.806, 147.510], ["M9", 268.806, 153.510], ["M9", 274.806, 141.510],
  ["M9", 274.806, 147.510], ["M9", 274.806, 153.510], ["M9", 280.806, 141.510], ["M9", 280.806, 147.510],
  ["M9", 280.806, 153.510], ["M9", 310.806, 9.510], ["M9", 310.806, 15.510], ["M9", 310.806, 21.510],
  ["M9", 316.806, 9.510], ["M9", 316.806, 15.510], ["M9", 316.806, 21.510], ["M9", 322.806, 9.510],
  ["M9", 322.806, 15.510], ["M9", 322.806, 21.510], ["M9", 310.806, 99.510], ["M9", 310.806, 105.510],
  ["M9", 310.806, 111.510], ["M9", 316.806, 99.510], ["M9", 316.806, 105.510], ["M9", 316.806, 111.510],
  ["M9", 322.806, 99.510], ["M9", 322.806, 105.510], ["M9", 322.806, 111.510], ["M9", 310.806, 183.510],
  ["M9", 310.806, 189.510], ["M9", 310.806, 195.510], ["M9", 316.806, 183.510], ["M9", 316.806, 189.510],
  ["M9", 316.806, 195.510], ["M9", 322.806, 183.510], ["M9", 322.806, 189.510], ["M9", 322.806, 195.510],
]
