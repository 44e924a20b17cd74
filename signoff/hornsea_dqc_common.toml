# SHIFT PORTS
# The tester takes 4 ns of the 10 ns shift period at every port, each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req$*", "u_regfile.ack$*"]
reason = "four-phase request and acknowledge of the APB bridge, each through a two-flop dqc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_address*", "u_apb.req_write_data*", "u_apb.req_strobe*", "u_apb.req_write$*"]
reason = "hold registers load only as the request rises and stay still until the core acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rsp_read_data*", "u_regfile.rsp_error$*"]
reason = "response registers load only as the acknowledge rises and stay still until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through dqc_reset_sync in every clock domain that it clears"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held by case analysis in each mode and changed only between test sessions"

# POWER
# The chip feeds each rail on its M9 straps, on every fourth strap and every 39.6 um along it, as the plan derives.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
  ["M9", 16.68, 19.8], ["M9", 59.88, 19.8], ["M9", 103.08, 19.8],
  ["M9", 16.68, 59.4], ["M9", 59.88, 59.4], ["M9", 103.08, 59.4],
  ["M9", 16.68, 99.0], ["M9", 59.88, 99.0], ["M9", 103.08, 99.0],
  ["M9", 16.68, 138.6], ["M9", 59.88, 138.6], ["M9", 103.08, 138.6],
  ["M9", 16.68, 178.2], ["M9", 59.88, 178.2], ["M9", 103.08, 178.2],
  ["M9", 16.68, 217.8], ["M9", 59.88, 217.8], ["M9", 103.08, 217.8],
]
sources.VSS = [
  ["M9", 13.88, 19.8], ["M9", 57.08, 19.8], ["M9", 100.28, 19.8],
  ["M9", 13.88, 59.4], ["M9", 57.08, 59.4], ["M9", 100.28, 59.4],
  ["M9", 13.88, 99.0], ["M9", 57.08, 99.0], ["M9", 100.28, 99.0],
  ["M9", 13.88, 138.6], ["M9", 57.08, 138.6], ["M9", 100.28, 138.6],
  ["M9", 13.88, 178.2], ["M9", 57.08, 178.2], ["M9", 100.28, 178.2],
  ["M9", 13.88, 217.8], ["M9", 57.08, 217.8], ["M9", 100.28, 217.8],
]
