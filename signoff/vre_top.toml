# ============================================================================
# vre_top.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/vre_top.limits.toml"
design  = "design.json"
patience = 8

[files]
synth = "build/vre_top/results/asap7/vre_top/base/1_2_yosys.v"
odb   = "build/vre_top/results/asap7/vre_top/base/6_final.odb"
gds   = "build/vre_top/results/asap7/vre_top/base/6_final.gds"

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name = "vre_tile"
lef  = "build/vre_top/tile/vre_tile.lef"
gds  = "build/vre_tile/results/asap7/vre_tile/base/6_final.gds"
lib  = { slow = "build/vre_top/tile/vre_tile_ss.lib", typical = "build/vre_top/tile/vre_tile_tt.lib", fast = "build/vre_top/tile/vre_tile_ff.lib" }
report = "build/signoff/vre_tile_full/report.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vre_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vre_top_shift.sdc"]

# ============================================================================
# Port drivers, loads and test budgets
# ============================================================================

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each entering its domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request_toggle", "u_apb_core_port.acknowledge_toggle"]
reason = "toggle handshake of the control port"

# The core end captures the held request when its synchronized request
# toggle changes, and the APB end takes the held response when its
# synchronized acknowledge changes (specification, section 5.2).
[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_address", "u_apb_slave.request_write_data", "u_apb_slave.request_write"]
to     = ["u_apb_core_port.access_address", "u_apb_core_port.access_write_data", "u_apb_core_port.access_write"]
reason = "address, write data and direction held in the APB domain from the request toggle until the acknowledge returns, captured once the synchronized request has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_core_port.response_read_data", "u_apb_core_port.response_error"]
to     = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "read data and error flag held in the core domain from the acknowledge toggle until the next request, taken once the synchronized acknowledge has changed"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the byte address's bits 1:0 are ignored (interface, section 1)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 23, and bits not listed ignore writes (interface, section 4.1)"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties the top's chain outputs low"

# ============================================================================
# Power
# ============================================================================

# The package feeds each rail from micro-bumps on the M9 straps, not over
# every strap, so sign-off feeds the grid at those points only.
[power]
# Written by 'make top-bumps' from 2_floorplan.odb:
# a micro-bump every 50 um along each M9 strap, the rows centred on the strap,
# each fed at 5 points under its 16 um pad.
sources.VDD = [
  ["M9", 17.500, 12.800],
  ["M9", 17.500, 16.800],
  ["M9", 17.500, 20.800],
  ["M9", 17.500, 24.800],
  ["M9", 17.500, 28.800],
  ["M9", 17.500, 62.800],
  ["M9", 17.500, 66.800],
  ["M9", 17.500, 70.800],
  ["M9", 17.500, 74.800],
  ["M9", 17.500, 78.800],
  ["M9", 17.500, 112.800],
  ["M9", 17.500, 116.800],
  ["M9", 17.500, 120.800],
  ["M9", 17.500, 124.800],
  ["M9", 17.500, 128.800],
  ["M9", 17.500, 162.800],
  ["M9", 17.500, 166.800],
  ["M9", 17.500, 170.800],
  ["M9", 17.500, 174.800],
  ["M9", 17.500, 178.800],
  ["M9", 17.500, 212.800],
  ["M9", 17.500, 216.800],
  ["M9", 17.500, 220.800],
  ["M9", 17.500, 224.800],
  ["M9", 17.500, 228.800],
  ["M9", 17.500, 262.800],
  ["M9", 17.500, 266.800],
  ["M9", 17.500, 270.800],
  ["M9", 17.500, 274.800],
  ["M9", 17.500, 278.800],
  ["M9", 42.500, 12.800],
  ["M9", 42.500, 16.800],
  ["M9", 42.500, 20.800],
  ["M9", 42.500, 24.800],
  ["M9", 42.500, 28.800],
  ["M9", 42.500, 62.800],
  ["M9", 42.500, 66.800],
  ["M9", 42.500, 70.800],
  ["M9", 42.500, 74.800],
  ["M9", 42.500, 78.800],
  ["M9", 42.500, 112.800],
  ["M9", 42.500, 116.800],
  ["M9", 42.500, 120.800],
  ["M9", 42.500, 124.800],
  ["M9", 42.500, 128.800],
  ["M9", 42.500, 162.800],
  ["M9", 42.500, 166.800],
  ["M9", 42.500, 170.800],
  ["M9", 42.500, 174.800],
  ["M9", 42.500, 178.800],
  ["M9", 42.500, 212.800],
  ["M9", 42.500, 216.800],
  ["M9", 42.500, 220.800],
  ["M9", 42.500, 224.800],
  ["M9", 42.500, 228.800],
  ["M9", 42.500, 262.800],
  ["M9", 42.500, 266.800],
  ["M9", 42.500, 270.800],
  ["M9", 42.500, 274.800],
  ["M9", 42.500, 278.800],
  ["M9", 67.500, 12.800],
  ["M9", 67.500, 16.800],
  ["M9", 67.500, 20.800],
  ["M9", 67.500, 24.800],
  ["M9", 67.500, 28.800],
  ["M9", 67.500, 62.800],
  ["M9", 67.500, 66.800],
  ["M9", 67.500, 70.800],
  ["M9", 67.500, 74.800],
  ["M9", 67.500, 78.800],
  ["M9", 67.500, 112.800],
  ["M9", 67.500, 116.800],
  ["M9", 67.500, 120.800],
  ["M9", 67.500, 124.800],
  ["M9", 67.500, 128.800],
  ["M9", 67.500, 162.800],
  ["M9", 67.500, 166.800],
  ["M9", 67.500, 170.800],
  ["M9", 67.500, 174.800],
  ["M9", 67.500, 178.800],
  ["M9", 67.500, 212.800],
  ["M9", 67.500, 216.800],
  ["M9", 67.500, 220.800],
  ["M9", 67.500, 224.800],
  ["M9", 67.500, 228.800],
  ["M9", 67.500, 262.800],
  ["M9", 67.500, 266.800],
  ["M9", 67.500, 270.800],
  ["M9", 67.500, 274.800],
  ["M9", 67.500, 278.800],
  ["M9", 92.500, 12.800],
  ["M9", 92.500, 16.800],
  ["M9", 92.500, 20.800],
  ["M9", 92.500, 24.800],
  ["M9", 92.500, 28.800],
  ["M9", 92.500, 62.800],
  ["M9", 92.500, 66.800],
  ["M9", 92.500, 70.800],
  ["M9", 92.500, 74.800],
  ["M9", 92.500, 78.800],
  ["M9", 92.500, 112.800],
  ["M9", 92.500, 116.800],
  ["M9", 92.500, 120.800],
  ["M9", 92.500, 124.800],
  ["M9", 92.500, 128.800],
  ["M9", 92.500, 162.800],
  ["M9", 92.500, 166.800],
  ["M9", 92.500, 170.800],
  ["M9", 92.500, 174.800],
  ["M9", 92.500, 178.800],
  ["M9", 92.500, 212.800],
  ["M9", 92.500, 216.800],
  ["M9", 92.500, 220.800],
  ["M9", 92.500, 224.800],
  ["M9", 92.500, 228.800],
  ["M9", 92.500, 262.800],
  ["M9", 92.500, 266.800],
  ["M9", 92.500, 270.800],
  ["M9", 92.500, 274.800],
  ["M9", 92.500, 278.800],
  ["M9", 117.500, 12.800],
  ["M9", 117.500, 16.800],
  ["M9", 117.500, 20.800],
  ["M9", 117.500, 24.800],
  ["M9", 117.500, 28.800],
  ["M9", 117.500, 62.800],
  ["M9", 117.500, 66.800],
  ["M9", 117.500, 70.800],
  ["M9", 117.500, 74.800],
  ["M9", 117.500, 78.800],
  ["M9", 117.500, 112.800],
  ["M9", 117.500, 116.800],
  ["M9", 117.500, 120.800],
  ["M9", 117.500, 124.800],
  ["M9", 117.500, 128.800],
  ["M9", 117.500, 162.800],
  ["M9", 117.500, 166.800],
  ["M9", 117.500, 170.800],
  ["M9", 117.500, 174.800],
  ["M9", 117.500, 178.800],
  ["M9", 117.500, 212.800],
  ["M9", 117.500, 216.800],
  ["M9", 117.500, 220.800],
  ["M9", 117.500, 224.800],
  ["M9", 117.500, 228.800],
  ["M9", 117.500, 262.800],
  ["M9", 117.500, 266.800],
  ["M9", 117.500, 270.800],
  ["M9", 117.500, 274.800],
  ["M9", 117.500, 278.800],
  ["M9", 142.500, 12.800],
  ["M9", 142.500, 16.800],
  ["M9", 142.500, 20.800],
  ["M9", 142.500, 24.800],
  ["M9", 142.500, 28.800],
  ["M9", 142.500, 62.800],
  ["M9", 142.500, 66.800],
  ["M9", 142.500, 70.800],
  ["M9", 142.500, 74.800],
  ["M9", 142.500, 78.800],
  ["M9", 142.500, 112.800],
  ["M9", 142.500, 116.800],
  ["M9", 142.500, 120.800],
  ["M9", 142.500, 124.800],
  ["M9", 142.500, 128.800],
  ["M9", 142.500, 162.800],
  ["M9", 142.500, 166.800],
  ["M9", 142.500, 170.800],
  ["M9", 142.500, 174.800],
  ["M9", 142.500, 178.800],
  ["M9", 142.500, 212.800],
  ["M9", 142.500, 216.800],
  ["M9", 142.500, 220.800],
  ["M9", 142.500, 224.800],
  ["M9", 142.500, 228.800],
  ["M9", 142.500, 262.800],
  ["M9", 142.500, 266.800],
  ["M9", 142.500, 270.800],
  ["M9", 142.500, 274.800],
  ["M9", 142.500, 278.800],
  ["M9", 167.500, 12.800],
  ["M9", 167.500, 16.800],
  ["M9", 167.500, 20.800],
  ["M9", 167.500, 24.800],
  ["M9", 167.500, 28.800],
  ["M9", 167.500, 62.800],
  ["M9", 167.500, 66.800],
  ["M9", 167.500, 70.800],
  ["M9", 167.500, 74.800],
  ["M9", 167.500, 78.800],
  ["M9", 167.500, 112.800],
  ["M9", 167.500, 116.800],
  ["M9", 167.500, 120.800],
  ["M9", 167.500, 124.800],
  ["M9", 167.500, 128.800],
  ["M9", 167.500, 162.800],
  ["M9", 167.500, 166.800],
  ["M9", 167.500, 170.800],
  ["M9", 167.500, 174.800],
  ["M9", 167.500, 178.800],
  ["M9", 167.500, 212.800],
  ["M9", 167.500, 216.800],
  ["M9", 167.500, 220.800],
  ["M9", 167.500, 224.800],
  ["M9", 167.500, 228.800],
  ["M9", 167.500, 262.800],
  ["M9", 167.500, 266.800],
  ["M9", 167.500, 270.800],
  ["M9", 167.500, 274.800],
  ["M9", 167.500, 278.800],
  ["M9", 192.500, 12.800],
  ["M9", 192.500, 16.800],
  ["M9", 192.500, 20.800],
  ["M9", 192.500, 24.800],
  ["M9", 192.500, 28.800],
  ["M9", 192.500, 62.800],
  ["M9", 192.500, 66.800],
  ["M9", 192.500, 70.800],
  ["M9", 192.500, 74.800],
  ["M9", 192.500, 78.800],
  ["M9", 192.500, 112.800],
  ["M9", 192.500, 116.800],
  ["M9", 192.500, 120.800],
  ["M9", 192.500, 124.800],
  ["M9", 192.500, 128.800],
  ["M9", 192.500, 162.800],
  ["M9", 192.500, 166.800],
  ["M9", 192.500, 170.800],
  ["M9", 192.500, 174.800],
  ["M9", 192.500, 178.800],
  ["M9", 192.500, 212.800],
  ["M9", 192.500, 216.800],
  ["M9", 192.500, 220.800],
  ["M9", 192.500, 224.800],
  ["M9", 192.500, 228.800],
  ["M9", 192.500, 262.800],
  ["M9", 192.500, 266.800],
  ["M9", 192.500, 270.800],
  ["M9", 192.500, 274.800],
  ["M9", 192.500, 278.800],
  ["M9", 217.500, 12.800],
  ["M9", 217.500, 16.800],
  ["M9", 217.500, 20.800],
  ["M9", 217.500, 24.800],
  ["M9", 217.500, 28.800],
  ["M9", 217.500, 62.800],
  ["M9", 217.500, 66.800],
  ["M9", 217.500, 70.800],
  ["M9", 217.500, 74.800],
  ["M9", 217.500, 78.800],
  ["M9", 217.500, 112.800],
  ["M9", 217.500, 116.800],
  ["M9", 217.500, 120.800],
  ["M9", 217.500, 124.800],
  ["M9", 217.500, 128.800],
  ["M9", 217.500, 162.800],
  ["M9", 217.500, 166.800],
  ["M9", 217.500, 170.800],
  ["M9", 217.500, 174.800],
  ["M9", 217.500, 178.800],
  ["M9", 217.500, 212.800],
  ["M9", 217.500, 216.800],
  ["M9", 217.500, 220.800],
  ["M9", 217.500, 224.800],
  ["M9", 217.500, 228.800],
  ["M9", 217.500, 262.800],
  ["M9", 217.500, 266.800],
  ["M9", 217.500, 270.800],
  ["M9", 217.500, 274.800],
  ["M9", 217.500, 278.800],
  ["M9", 242.500, 12.800],
  ["M9", 242.500, 16.800],
  ["M9", 242.500, 20.800],
  ["M9", 242.500, 24.800],
  ["M9", 242.500, 28.800],
  ["M9", 242.500, 62.800],
  ["M9", 242.500, 66.800],
  ["M9", 242.500, 70.800],
  ["M9", 242.500, 74.800],
  ["M9", 242.500, 78.800],
  ["M9", 242.500, 112.800],
  ["M9", 242.500, 116.800],
  ["M9", 242.500, 120.800],
  ["M9", 242.500, 124.800],
  ["M9", 242.500, 128.800],
  ["M9", 242.500, 162.800],
  ["M9", 242.500, 166.800],
  ["M9", 242.500, 170.800],
  ["M9", 242.500, 174.800],
  ["M9", 242.500, 178.800],
  ["M9", 242.500, 212.800],
  ["M9", 242.500, 216.800],
  ["M9", 242.500, 220.800],
  ["M9", 242.500, 224.800],
  ["M9", 242.500, 228.800],
  ["M9", 242.500, 262.800],
  ["M9", 242.500, 266.800],
  ["M9", 242.500, 270.800],
  ["M9", 242.500, 274.800],
  ["M9", 242.500, 278.800],
  ["M9", 267.500, 12.800],
  ["M9", 267.500, 16.800],
  ["M9", 267.500, 20.800],
  ["M9", 267.500, 24.800],
  ["M9", 267.500, 28.800],
  ["M9", 267.500, 62.800],
  ["M9", 267.500, 66.800],
  ["M9", 267.500, 70.800],
  ["M9", 267.500, 74.800],
  ["M9", 267.500, 78.800],
  ["M9", 267.500, 112.800],
  ["M9", 267.500, 116.800],
  ["M9", 267.500, 120.800],
  ["M9", 267.500, 124.800],
  ["M9", 267.500, 128.800],
  ["M9", 267.500, 162.800],
  ["M9", 267.500, 166.800],
  ["M9", 267.500, 170.800],
  ["M9", 267.500, 174.800],
  ["M9", 267.500, 178.800],
  ["M9", 267.500, 212.800],
  ["M9", 267.500, 216.800],
  ["M9", 267.500, 220.800],
  ["M9", 267.500, 224.800],
  ["M9", 267.500, 228.800],
  ["M9", 267.500, 262.800],
  ["M9", 267.500, 266.800],
  ["M9", 267.500, 270.800],
  ["M9", 267.500, 274.800],
  ["M9", 267.500, 278.800],
  ["M9", 292.500, 12.800],
  ["M9", 292.500, 16.800],
  ["M9", 292.500, 20.800],
  ["M9", 292.500, 24.800],
  ["M9", 292.500, 28.800],
  ["M9", 292.500, 62.800],
  ["M9", 292.500, 66.800],
  ["M9", 292.500, 70.800],
  ["M9", 292.500, 74.800],
  ["M9", 292.500, 78.800],
  ["M9", 292.500, 112.800],
  ["M9", 292.500, 116.800],
  ["M9", 292.500, 120.800],
  ["M9", 292.500, 124.800],
  ["M9", 292.500, 128.800],
  ["M9", 292.500, 162.800],
  ["M9", 292.500, 166.800],
  ["M9", 292.500, 170.800],
  ["M9", 292.500, 174.800],
  ["M9", 292.500, 178.800],
  ["M9", 292.500, 212.800],
  ["M9", 292.500, 216.800],
  ["M9", 292.500, 220.800],
  ["M9", 292.500, 224.800],
  ["M9", 292.500, 228.800],
  ["M9", 292.500, 262.800],
  ["M9", 292.500, 266.800],
  ["M9", 292.500, 270.800],
  ["M9", 292.500, 274.800],
  ["M9", 292.500, 278.800],
]
sources.VSS = [
  ["M9", 5.000, 12.800],
  ["M9", 5.000, 16.800],
  ["M9", 5.000, 20.800],
  ["M9", 5.000, 24.800],
  ["M9", 5.000, 28.800],
  ["M9", 5.000, 62.800],
  ["M9", 5.000, 66.800],
  ["M9", 5.000, 70.800],
  ["M9", 5.000, 74.800],
  ["M9", 5.000, 78.800],
  ["M9", 5.000, 112.800],
  ["M9", 5.000, 116.800],
  ["M9", 5.000, 120.800],
  ["M9", 5.000, 124.800],
  ["M9", 5.000, 128.800],
  ["M9", 5.000, 162.800],
  ["M9", 5.000, 166.800],
  ["M9", 5.000, 170.800],
  ["M9", 5.000, 174.800],
  ["M9", 5.000, 178.800],
  ["M9", 5.000, 212.800],
  ["M9", 5.000, 216.800],
  ["M9", 5.000, 220.800],
  ["M9", 5.000, 224.800],
  ["M9", 5.000, 228.800],
  ["M9", 5.000, 262.800],
  ["M9", 5.000, 266.800],
  ["M9", 5.000, 270.800],
  ["M9", 5.000, 274.800],
  ["M9", 5.000, 278.800],
  ["M9", 30.000, 12.800],
  ["M9", 30.000, 16.800],
  ["M9", 30.000, 20.800],
  ["M9", 30.000, 24.800],
  ["M9", 30.000, 28.800],
  ["M9", 30.000, 62.800],
  ["M9", 30.000, 66.800],
  ["M9", 30.000, 70.800],
  ["M9", 30.000, 74.800],
  ["M9", 30.000, 78.800],
  ["M9", 30.000, 112.800],
  ["M9", 30.000, 116.800],
  ["M9", 30.000, 120.800],
  ["M9", 30.000, 124.800],
  ["M9", 30.000, 128.800],
  ["M9", 30.000, 162.800],
  ["M9", 30.000, 166.800],
  ["M9", 30.000, 170.800],
  ["M9", 30.000, 174.800],
  ["M9", 30.000, 178.800],
  ["M9", 30.000, 212.800],
  ["M9", 30.000, 216.800],
  ["M9", 30.000, 220.800],
  ["M9", 30.000, 224.800],
  ["M9", 30.000, 228.800],
  ["M9", 30.000, 262.800],
  ["M9", 30.000, 266.800],
  ["M9", 30.000, 270.800],
  ["M9", 30.000, 274.800],
  ["M9", 30.000, 278.800],
  ["M9", 55.000, 12.800],
  ["M9", 55.000, 16.800],
  ["M9", 55.000, 20.800],
  ["M9", 55.000, 24.800],
  ["M9", 55.000, 28.800],
  ["M9", 55.000, 62.800],
  ["M9", 55.000, 66.800],
  ["M9", 55.000, 70.800],
  ["M9", 55.000, 74.800],
  ["M9", 55.000, 78.800],
  ["M9", 55.000, 112.800],
  ["M9", 55.000, 116.800],
  ["M9", 55.000, 120.800],
  ["M9", 55.000, 124.800],
  ["M9", 55.000, 128.800],
  ["M9", 55.000, 162.800],
  ["M9", 55.000, 166.800],
  ["M9", 55.000, 170.800],
  ["M9", 55.000, 174.800],
  ["M9", 55.000, 178.800],
  ["M9", 55.000, 212.800],
  ["M9", 55.000, 216.800],
  ["M9", 55.000, 220.800],
  ["M9", 55.000, 224.800],
  ["M9", 55.000, 228.800],
  ["M9", 55.000, 262.800],
  ["M9", 55.000, 266.800],
  ["M9", 55.000, 270.800],
  ["M9", 55.000, 274.800],
  ["M9", 55.000, 278.800],
  ["M9", 80.000, 12.800],
  ["M9", 80.000, 16.800],
  ["M9", 80.000, 20.800],
  ["M9", 80.000, 24.800],
  ["M9", 80.000, 28.800],
  ["M9", 80.000, 62.800],
  ["M9", 80.000, 66.800],
  ["M9", 80.000, 70.800],
  ["M9", 80.000, 74.800],
  ["M9", 80.000, 78.800],
  ["M9", 80.000, 112.800],
  ["M9", 80.000, 116.800],
  ["M9", 80.000, 120.800],
  ["M9", 80.000, 124.800],
  ["M9", 80.000, 128.800],
  ["M9", 80.000, 162.800],
  ["M9", 80.000, 166.800],
  ["M9", 80.000, 170.800],
  ["M9", 80.000, 174.800],
  ["M9", 80.000, 178.800],
  ["M9", 80.000, 212.800],
  ["M9", 80.000, 216.800],
  ["M9", 80.000, 220.800],
  ["M9", 80.000, 224.800],
  ["M9", 80.000, 228.800],
  ["M9", 80.000, 262.800],
  ["M9", 80.000, 266.800],
  ["M9", 80.000, 270.800],
  ["M9", 80.000, 274.800],
  ["M9", 80.000, 278.800],
  ["M9", 105.000, 12.800],
  ["M9", 105.000, 16.800],
  ["M9", 105.000, 20.800],
  ["M9", 105.000, 24.800],
  ["M9", 105.000, 28.800],
  ["M9", 105.000, 62.800],
  ["M9", 105.000, 66.800],
  ["M9", 105.000, 70.800],
  ["M9", 105.000, 74.800],
  ["M9", 105.000, 78.800],
  ["M9", 105.000, 112.800],
  ["M9", 105.000, 116.800],
  ["M9", 105.000, 120.800],
  ["M9", 105.000, 124.800],
  ["M9", 105.000, 128.800],
  ["M9", 105.000, 162.800],
  ["M9", 105.000, 166.800],
  ["M9", 105.000, 170.800],
  ["M9", 105.000, 174.800],
  ["M9", 105.000, 178.800],
  ["M9", 105.000, 212.800],
  ["M9", 105.000, 216.800],
  ["M9", 105.000, 220.800],
  ["M9", 105.000, 224.800],
  ["M9", 105.000, 228.800],
  ["M9", 105.000, 262.800],
  ["M9", 105.000, 266.800],
  ["M9", 105.000, 270.800],
  ["M9", 105.000, 274.800],
  ["M9", 105.000, 278.800],
  ["M9", 130.000, 12.800],
  ["M9", 130.000, 16.800],
  ["M9", 130.000, 20.800],
  ["M9", 130.000, 24.800],
  ["M9", 130.000, 28.800],
  ["M9", 130.000, 62.800],
  ["M9", 130.000, 66.800],
  ["M9", 130.000, 70.800],
  ["M9", 130.000, 74.800],
  ["M9", 130.000, 78.800],
  ["M9", 130.000, 112.800],
  ["M9", 130.000, 116.800],
  ["M9", 130.000, 120.800],
  ["M9", 130.000, 124.800],
  ["M9", 130.000, 128.800],
  ["M9", 130.000, 162.800],
  ["M9", 130.000, 166.800],
  ["M9", 130.000, 170.800],
  ["M9", 130.000, 174.800],
  ["M9", 130.000, 178.800],
  ["M9", 130.000, 212.800],
  ["M9", 130.000, 216.800],
  ["M9", 130.000, 220.800],
  ["M9", 130.000, 224.800],
  ["M9", 130.000, 228.800],
  ["M9", 130.000, 262.800],
  ["M9", 130.000, 266.800],
  ["M9", 130.000, 270.800],
  ["M9", 130.000, 274.800],
  ["M9", 130.000, 278.800],
  ["M9", 155.000, 12.800],
  ["M9", 155.000, 16.800],
  ["M9", 155.000, 20.800],
  ["M9", 155.000, 24.800],
  ["M9", 155.000, 28.800],
  ["M9", 155.000, 62.800],
  ["M9", 155.000, 66.800],
  ["M9", 155.000, 70.800],
  ["M9", 155.000, 74.800],
  ["M9", 155.000, 78.800],
  ["M9", 155.000, 112.800],
  ["M9", 155.000, 116.800],
  ["M9", 155.000, 120.800],
  ["M9", 155.000, 124.800],
  ["M9", 155.000, 128.800],
  ["M9", 155.000, 162.800],
  ["M9", 155.000, 166.800],
  ["M9", 155.000, 170.800],
  ["M9", 155.000, 174.800],
  ["M9", 155.000, 178.800],
  ["M9", 155.000, 212.800],
  ["M9", 155.000, 216.800],
  ["M9", 155.000, 220.800],
  ["M9", 155.000, 224.800],
  ["M9", 155.000, 228.800],
  ["M9", 155.000, 262.800],
  ["M9", 155.000, 266.800],
  ["M9", 155.000, 270.800],
  ["M9", 155.000, 274.800],
  ["M9", 155.000, 278.800],
  ["M9", 180.000, 12.800],
  ["M9", 180.000, 16.800],
  ["M9", 180.000, 20.800],
  ["M9", 180.000, 24.800],
  ["M9", 180.000, 28.800],
  ["M9", 180.000, 62.800],
  ["M9", 180.000, 66.800],
  ["M9", 180.000, 70.800],
  ["M9", 180.000, 74.800],
  ["M9", 180.000, 78.800],
  ["M9", 180.000, 112.800],
  ["M9", 180.000, 116.800],
  ["M9", 180.000, 120.800],
  ["M9", 180.000, 124.800],
  ["M9", 180.000, 128.800],
  ["M9", 180.000, 162.800],
  ["M9", 180.000, 166.800],
  ["M9", 180.000, 170.800],
  ["M9", 180.000, 174.800],
  ["M9", 180.000, 178.800],
  ["M9", 180.000, 212.800],
  ["M9", 180.000, 216.800],
  ["M9", 180.000, 220.800],
  ["M9", 180.000, 224.800],
  ["M9", 180.000, 228.800],
  ["M9", 180.000, 262.800],
  ["M9", 180.000, 266.800],
  ["M9", 180.000, 270.800],
  ["M9", 180.000, 274.800],
  ["M9", 180.000, 278.800],
  ["M9", 205.000, 12.800],
  ["M9", 205.000, 16.800],
  ["M9", 205.000, 20.800],
  ["M9", 205.000, 24.800],
  ["M9", 205.000, 28.800],
  ["M9", 205.000, 62.800],
  ["M9", 205.000, 66.800],
  ["M9", 205.000, 70.800],
  ["M9", 205.000, 74.800],
  ["M9", 205.000, 78.800],
  ["M9", 205.000, 112.800],
  ["M9", 205.000, 116.800],
  ["M9", 205.000, 120.800],
  ["M9", 205.000, 124.800],
  ["M9", 205.000, 128.800],
  ["M9", 205.000, 162.800],
  ["M9", 205.000, 166.800],
  ["M9", 205.000, 170.800],
  ["M9", 205.000, 174.800],
  ["M9", 205.000, 178.800],
  ["M9", 205.000, 212.800],
  ["M9", 205.000, 216.800],
  ["M9", 205.000, 220.800],
  ["M9", 205.000, 224.800],
  ["M9", 205.000, 228.800],
  ["M9", 205.000, 262.800],
  ["M9", 205.000, 266.800],
  ["M9", 205.000, 270.800],
  ["M9", 205.000, 274.800],
  ["M9", 205.000, 278.800],
  ["M9", 230.000, 12.800],
  ["M9", 230.000, 16.800],
  ["M9", 230.000, 20.800],
  ["M9", 230.000, 24.800],
  ["M9", 230.000, 28.800],
  ["M9", 230.000, 62.800],
  ["M9", 230.000, 66.800],
  ["M9", 230.000, 70.800],
  ["M9", 230.000, 74.800],
  ["M9", 230.000, 78.800],
  ["M9", 230.000, 112.800],
  ["M9", 230.000, 116.800],
  ["M9", 230.000, 120.800],
  ["M9", 230.000, 124.800],
  ["M9", 230.000, 128.800],
  ["M9", 230.000, 162.800],
  ["M9", 230.000, 166.800],
  ["M9", 230.000, 170.800],
  ["M9", 230.000, 174.800],
  ["M9", 230.000, 178.800],
  ["M9", 230.000, 212.800],
  ["M9", 230.000, 216.800],
  ["M9", 230.000, 220.800],
  ["M9", 230.000, 224.800],
  ["M9", 230.000, 228.800],
  ["M9", 230.000, 262.800],
  ["M9", 230.000, 266.800],
  ["M9", 230.000, 270.800],
  ["M9", 230.000, 274.800],
  ["M9", 230.000, 278.800],
  ["M9", 255.000, 12.800],
  ["M9", 255.000, 16.800],
  ["M9", 255.000, 20.800],
  ["M9", 255.000, 24.800],
  ["M9", 255.000, 28.800],
  ["M9", 255.000, 62.800],
  ["M9", 255.000, 66.800],
  ["M9", 255.000, 70.800],
  ["M9", 255.000, 74.800],
  ["M9", 255.000, 78.800],
  ["M9", 255.000, 112.800],
  ["M9", 255.000, 116.800],
  ["M9", 255.000, 120.800],
  ["M9", 255.000, 124.800],
  ["M9", 255.000, 128.800],
  ["M9", 255.000, 162.800],
  ["M9", 255.000, 166.800],
  ["M9", 255.000, 170.800],
  ["M9", 255.000, 174.800],
  ["M9", 255.000, 178.800],
  ["M9", 255.000, 212.800],
  ["M9", 255.000, 216.800],
  ["M9", 255.000, 220.800],
  ["M9", 255.000, 224.800],
  ["M9", 255.000, 228.800],
  ["M9", 255.000, 262.800],
  ["M9", 255.000, 266.800],
  ["M9", 255.000, 270.800],
  ["M9", 255.000, 274.800],
  ["M9", 255.000, 278.800],
  ["M9", 280.000, 12.800],
  ["M9", 280.000, 16.800],
  ["M9", 280.000, 20.800],
  ["M9", 280.000, 24.800],
  ["M9", 280.000, 28.800],
  ["M9", 280.000, 62.800],
  ["M9", 280.000, 66.800],
  ["M9", 280.000, 70.800],
  ["M9", 280.000, 74.800],
  ["M9", 280.000, 78.800],
  ["M9", 280.000, 112.800],
  ["M9", 280.000, 116.800],
  ["M9", 280.000, 120.800],
  ["M9", 280.000, 124.800],
  ["M9", 280.000, 128.800],
  ["M9", 280.000, 162.800],
  ["M9", 280.000, 166.800],
  ["M9", 280.000, 170.800],
  ["M9", 280.000, 174.800],
  ["M9", 280.000, 178.800],
  ["M9", 280.000, 212.800],
  ["M9", 280.000, 216.800],
  ["M9", 280.000, 220.800],
  ["M9", 280.000, 224.800],
  ["M9", 280.000, 228.800],
  ["M9", 280.000, 262.800],
  ["M9", 280.000, 266.800],
  ["M9", 280.000, 270.800],
  ["M9", 280.000, 274.800],
  ["M9", 280.000, 278.800],
  ["M9", 305.000, 12.800],
  ["M9", 305.000, 16.800],
  ["M9", 305.000, 20.800],
  ["M9", 305.000, 24.800],
  ["M9", 305.000, 28.800],
  ["M9", 305.000, 62.800],
  ["M9", 305.000, 66.800],
  ["M9", 305.000, 70.800],
  ["M9", 305.000, 74.800],
  ["M9", 305.000, 78.800],
  ["M9", 305.000, 112.800],
  ["M9", 305.000, 116.800],
  ["M9", 305.000, 120.800],
  ["M9", 305.000, 124.800],
  ["M9", 305.000, 128.800],
  ["M9", 305.000, 162.800],
  ["M9", 305.000, 166.800],
  ["M9", 305.000, 170.800],
  ["M9", 305.000, 174.800],
  ["M9", 305.000, 178.800],
  ["M9", 305.000, 212.800],
  ["M9", 305.000, 216.800],
  ["M9", 305.000, 220.800],
  ["M9", 305.000, 224.800],
  ["M9", 305.000, 228.800],
  ["M9", 305.000, 262.800],
  ["M9", 305.000, 266.800],
  ["M9", 305.000, 270.800],
  ["M9", 305.000, 274.800],
  ["M9", 305.000, 278.800],
]
