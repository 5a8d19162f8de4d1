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
# a micro-bump every 50 um along each M9 strap, centred on the die,
# each fed at 5 points under its 16 um pad.
sources.VDD = [
  ["M9", 17.500, 35.235],
  ["M9", 17.500, 39.235],
  ["M9", 17.500, 43.235],
  ["M9", 17.500, 47.235],
  ["M9", 17.500, 51.235],
  ["M9", 17.500, 85.235],
  ["M9", 17.500, 89.235],
  ["M9", 17.500, 93.235],
  ["M9", 17.500, 97.235],
  ["M9", 17.500, 101.235],
  ["M9", 17.500, 135.235],
  ["M9", 17.500, 139.235],
  ["M9", 17.500, 143.235],
  ["M9", 17.500, 147.235],
  ["M9", 17.500, 151.235],
  ["M9", 17.500, 185.235],
  ["M9", 17.500, 189.235],
  ["M9", 17.500, 193.235],
  ["M9", 17.500, 197.235],
  ["M9", 17.500, 201.235],
  ["M9", 17.500, 235.235],
  ["M9", 17.500, 239.235],
  ["M9", 17.500, 243.235],
  ["M9", 17.500, 247.235],
  ["M9", 17.500, 251.235],
  ["M9", 42.500, 35.235],
  ["M9", 42.500, 39.235],
  ["M9", 42.500, 43.235],
  ["M9", 42.500, 47.235],
  ["M9", 42.500, 51.235],
  ["M9", 42.500, 85.235],
  ["M9", 42.500, 89.235],
  ["M9", 42.500, 93.235],
  ["M9", 42.500, 97.235],
  ["M9", 42.500, 101.235],
  ["M9", 42.500, 135.235],
  ["M9", 42.500, 139.235],
  ["M9", 42.500, 143.235],
  ["M9", 42.500, 147.235],
  ["M9", 42.500, 151.235],
  ["M9", 42.500, 185.235],
  ["M9", 42.500, 189.235],
  ["M9", 42.500, 193.235],
  ["M9", 42.500, 197.235],
  ["M9", 42.500, 201.235],
  ["M9", 42.500, 235.235],
  ["M9", 42.500, 239.235],
  ["M9", 42.500, 243.235],
  ["M9", 42.500, 247.235],
  ["M9", 42.500, 251.235],
  ["M9", 67.500, 35.235],
  ["M9", 67.500, 39.235],
  ["M9", 67.500, 43.235],
  ["M9", 67.500, 47.235],
  ["M9", 67.500, 51.235],
  ["M9", 67.500, 85.235],
  ["M9", 67.500, 89.235],
  ["M9", 67.500, 93.235],
  ["M9", 67.500, 97.235],
  ["M9", 67.500, 101.235],
  ["M9", 67.500, 135.235],
  ["M9", 67.500, 139.235],
  ["M9", 67.500, 143.235],
  ["M9", 67.500, 147.235],
  ["M9", 67.500, 151.235],
  ["M9", 67.500, 185.235],
  ["M9", 67.500, 189.235],
  ["M9", 67.500, 193.235],
  ["M9", 67.500, 197.235],
  ["M9", 67.500, 201.235],
  ["M9", 67.500, 235.235],
  ["M9", 67.500, 239.235],
  ["M9", 67.500, 243.235],
  ["M9", 67.500, 247.235],
  ["M9", 67.500, 251.235],
  ["M9", 92.500, 35.235],
  ["M9", 92.500, 39.235],
  ["M9", 92.500, 43.235],
  ["M9", 92.500, 47.235],
  ["M9", 92.500, 51.235],
  ["M9", 92.500, 85.235],
  ["M9", 92.500, 89.235],
  ["M9", 92.500, 93.235],
  ["M9", 92.500, 97.235],
  ["M9", 92.500, 101.235],
  ["M9", 92.500, 135.235],
  ["M9", 92.500, 139.235],
  ["M9", 92.500, 143.235],
  ["M9", 92.500, 147.235],
  ["M9", 92.500, 151.235],
  ["M9", 92.500, 185.235],
  ["M9", 92.500, 189.235],
  ["M9", 92.500, 193.235],
  ["M9", 92.500, 197.235],
  ["M9", 92.500, 201.235],
  ["M9", 92.500, 235.235],
  ["M9", 92.500, 239.235],
  ["M9", 92.500, 243.235],
  ["M9", 92.500, 247.235],
  ["M9", 92.500, 251.235],
  ["M9", 117.500, 35.235],
  ["M9", 117.500, 39.235],
  ["M9", 117.500, 43.235],
  ["M9", 117.500, 47.235],
  ["M9", 117.500, 51.235],
  ["M9", 117.500, 85.235],
  ["M9", 117.500, 89.235],
  ["M9", 117.500, 93.235],
  ["M9", 117.500, 97.235],
  ["M9", 117.500, 101.235],
  ["M9", 117.500, 135.235],
  ["M9", 117.500, 139.235],
  ["M9", 117.500, 143.235],
  ["M9", 117.500, 147.235],
  ["M9", 117.500, 151.235],
  ["M9", 117.500, 185.235],
  ["M9", 117.500, 189.235],
  ["M9", 117.500, 193.235],
  ["M9", 117.500, 197.235],
  ["M9", 117.500, 201.235],
  ["M9", 117.500, 235.235],
  ["M9", 117.500, 239.235],
  ["M9", 117.500, 243.235],
  ["M9", 117.500, 247.235],
  ["M9", 117.500, 251.235],
  ["M9", 142.500, 35.235],
  ["M9", 142.500, 39.235],
  ["M9", 142.500, 43.235],
  ["M9", 142.500, 47.235],
  ["M9", 142.500, 51.235],
  ["M9", 142.500, 85.235],
  ["M9", 142.500, 89.235],
  ["M9", 142.500, 93.235],
  ["M9", 142.500, 97.235],
  ["M9", 142.500, 101.235],
  ["M9", 142.500, 135.235],
  ["M9", 142.500, 139.235],
  ["M9", 142.500, 143.235],
  ["M9", 142.500, 147.235],
  ["M9", 142.500, 151.235],
  ["M9", 142.500, 185.235],
  ["M9", 142.500, 189.235],
  ["M9", 142.500, 193.235],
  ["M9", 142.500, 197.235],
  ["M9", 142.500, 201.235],
  ["M9", 142.500, 235.235],
  ["M9", 142.500, 239.235],
  ["M9", 142.500, 243.235],
  ["M9", 142.500, 247.235],
  ["M9", 142.500, 251.235],
  ["M9", 167.500, 35.235],
  ["M9", 167.500, 39.235],
  ["M9", 167.500, 43.235],
  ["M9", 167.500, 47.235],
  ["M9", 167.500, 51.235],
  ["M9", 167.500, 85.235],
  ["M9", 167.500, 89.235],
  ["M9", 167.500, 93.235],
  ["M9", 167.500, 97.235],
  ["M9", 167.500, 101.235],
  ["M9", 167.500, 135.235],
  ["M9", 167.500, 139.235],
  ["M9", 167.500, 143.235],
  ["M9", 167.500, 147.235],
  ["M9", 167.500, 151.235],
  ["M9", 167.500, 185.235],
  ["M9", 167.500, 189.235],
  ["M9", 167.500, 193.235],
  ["M9", 167.500, 197.235],
  ["M9", 167.500, 201.235],
  ["M9", 167.500, 235.235],
  ["M9", 167.500, 239.235],
  ["M9", 167.500, 243.235],
  ["M9", 167.500, 247.235],
  ["M9", 167.500, 251.235],
  ["M9", 192.500, 35.235],
  ["M9", 192.500, 39.235],
  ["M9", 192.500, 43.235],
  ["M9", 192.500, 47.235],
  ["M9", 192.500, 51.235],
  ["M9", 192.500, 85.235],
  ["M9", 192.500, 89.235],
  ["M9", 192.500, 93.235],
  ["M9", 192.500, 97.235],
  ["M9", 192.500, 101.235],
  ["M9", 192.500, 135.235],
  ["M9", 192.500, 139.235],
  ["M9", 192.500, 143.235],
  ["M9", 192.500, 147.235],
  ["M9", 192.500, 151.235],
  ["M9", 192.500, 185.235],
  ["M9", 192.500, 189.235],
  ["M9", 192.500, 193.235],
  ["M9", 192.500, 197.235],
  ["M9", 192.500, 201.235],
  ["M9", 192.500, 235.235],
  ["M9", 192.500, 239.235],
  ["M9", 192.500, 243.235],
  ["M9", 192.500, 247.235],
  ["M9", 192.500, 251.235],
  ["M9", 217.500, 35.235],
  ["M9", 217.500, 39.235],
  ["M9", 217.500, 43.235],
  ["M9", 217.500, 47.235],
  ["M9", 217.500, 51.235],
  ["M9", 217.500, 85.235],
  ["M9", 217.500, 89.235],
  ["M9", 217.500, 93.235],
  ["M9", 217.500, 97.235],
  ["M9", 217.500, 101.235],
  ["M9", 217.500, 135.235],
  ["M9", 217.500, 139.235],
  ["M9", 217.500, 143.235],
  ["M9", 217.500, 147.235],
  ["M9", 217.500, 151.235],
  ["M9", 217.500, 185.235],
  ["M9", 217.500, 189.235],
  ["M9", 217.500, 193.235],
  ["M9", 217.500, 197.235],
  ["M9", 217.500, 201.235],
  ["M9", 217.500, 235.235],
  ["M9", 217.500, 239.235],
  ["M9", 217.500, 243.235],
  ["M9", 217.500, 247.235],
  ["M9", 217.500, 251.235],
  ["M9", 242.500, 35.235],
  ["M9", 242.500, 39.235],
  ["M9", 242.500, 43.235],
  ["M9", 242.500, 47.235],
  ["M9", 242.500, 51.235],
  ["M9", 242.500, 85.235],
  ["M9", 242.500, 89.235],
  ["M9", 242.500, 93.235],
  ["M9", 242.500, 97.235],
  ["M9", 242.500, 101.235],
  ["M9", 242.500, 135.235],
  ["M9", 242.500, 139.235],
  ["M9", 242.500, 143.235],
  ["M9", 242.500, 147.235],
  ["M9", 242.500, 151.235],
  ["M9", 242.500, 185.235],
  ["M9", 242.500, 189.235],
  ["M9", 242.500, 193.235],
  ["M9", 242.500, 197.235],
  ["M9", 242.500, 201.235],
  ["M9", 242.500, 235.235],
  ["M9", 242.500, 239.235],
  ["M9", 242.500, 243.235],
  ["M9", 242.500, 247.235],
  ["M9", 242.500, 251.235],
  ["M9", 267.500, 35.235],
  ["M9", 267.500, 39.235],
  ["M9", 267.500, 43.235],
  ["M9", 267.500, 47.235],
  ["M9", 267.500, 51.235],
  ["M9", 267.500, 85.235],
  ["M9", 267.500, 89.235],
  ["M9", 267.500, 93.235],
  ["M9", 267.500, 97.235],
  ["M9", 267.500, 101.235],
  ["M9", 267.500, 135.235],
  ["M9", 267.500, 139.235],
  ["M9", 267.500, 143.235],
  ["M9", 267.500, 147.235],
  ["M9", 267.500, 151.235],
  ["M9", 267.500, 185.235],
  ["M9", 267.500, 189.235],
  ["M9", 267.500, 193.235],
  ["M9", 267.500, 197.235],
  ["M9", 267.500, 201.235],
  ["M9", 267.500, 235.235],
  ["M9", 267.500, 239.235],
  ["M9", 267.500, 243.235],
  ["M9", 267.500, 247.235],
  ["M9", 267.500, 251.235],
  ["M9", 292.500, 35.235],
  ["M9", 292.500, 39.235],
  ["M9", 292.500, 43.235],
  ["M9", 292.500, 47.235],
  ["M9", 292.500, 51.235],
  ["M9", 292.500, 85.235],
  ["M9", 292.500, 89.235],
  ["M9", 292.500, 93.235],
  ["M9", 292.500, 97.235],
  ["M9", 292.500, 101.235],
  ["M9", 292.500, 135.235],
  ["M9", 292.500, 139.235],
  ["M9", 292.500, 143.235],
  ["M9", 292.500, 147.235],
  ["M9", 292.500, 151.235],
  ["M9", 292.500, 185.235],
  ["M9", 292.500, 189.235],
  ["M9", 292.500, 193.235],
  ["M9", 292.500, 197.235],
  ["M9", 292.500, 201.235],
  ["M9", 292.500, 235.235],
  ["M9", 292.500, 239.235],
  ["M9", 292.500, 243.235],
  ["M9", 292.500, 247.235],
  ["M9", 292.500, 251.235],
]
sources.VSS = [
  ["M9", 5.000, 35.235],
  ["M9", 5.000, 39.235],
  ["M9", 5.000, 43.235],
  ["M9", 5.000, 47.235],
  ["M9", 5.000, 51.235],
  ["M9", 5.000, 85.235],
  ["M9", 5.000, 89.235],
  ["M9", 5.000, 93.235],
  ["M9", 5.000, 97.235],
  ["M9", 5.000, 101.235],
  ["M9", 5.000, 135.235],
  ["M9", 5.000, 139.235],
  ["M9", 5.000, 143.235],
  ["M9", 5.000, 147.235],
  ["M9", 5.000, 151.235],
  ["M9", 5.000, 185.235],
  ["M9", 5.000, 189.235],
  ["M9", 5.000, 193.235],
  ["M9", 5.000, 197.235],
  ["M9", 5.000, 201.235],
  ["M9", 5.000, 235.235],
  ["M9", 5.000, 239.235],
  ["M9", 5.000, 243.235],
  ["M9", 5.000, 247.235],
  ["M9", 5.000, 251.235],
  ["M9", 30.000, 35.235],
  ["M9", 30.000, 39.235],
  ["M9", 30.000, 43.235],
  ["M9", 30.000, 47.235],
  ["M9", 30.000, 51.235],
  ["M9", 30.000, 85.235],
  ["M9", 30.000, 89.235],
  ["M9", 30.000, 93.235],
  ["M9", 30.000, 97.235],
  ["M9", 30.000, 101.235],
  ["M9", 30.000, 135.235],
  ["M9", 30.000, 139.235],
  ["M9", 30.000, 143.235],
  ["M9", 30.000, 147.235],
  ["M9", 30.000, 151.235],
  ["M9", 30.000, 185.235],
  ["M9", 30.000, 189.235],
  ["M9", 30.000, 193.235],
  ["M9", 30.000, 197.235],
  ["M9", 30.000, 201.235],
  ["M9", 30.000, 235.235],
  ["M9", 30.000, 239.235],
  ["M9", 30.000, 243.235],
  ["M9", 30.000, 247.235],
  ["M9", 30.000, 251.235],
  ["M9", 55.000, 35.235],
  ["M9", 55.000, 39.235],
  ["M9", 55.000, 43.235],
  ["M9", 55.000, 47.235],
  ["M9", 55.000, 51.235],
  ["M9", 55.000, 85.235],
  ["M9", 55.000, 89.235],
  ["M9", 55.000, 93.235],
  ["M9", 55.000, 97.235],
  ["M9", 55.000, 101.235],
  ["M9", 55.000, 135.235],
  ["M9", 55.000, 139.235],
  ["M9", 55.000, 143.235],
  ["M9", 55.000, 147.235],
  ["M9", 55.000, 151.235],
  ["M9", 55.000, 185.235],
  ["M9", 55.000, 189.235],
  ["M9", 55.000, 193.235],
  ["M9", 55.000, 197.235],
  ["M9", 55.000, 201.235],
  ["M9", 55.000, 235.235],
  ["M9", 55.000, 239.235],
  ["M9", 55.000, 243.235],
  ["M9", 55.000, 247.235],
  ["M9", 55.000, 251.235],
  ["M9", 80.000, 35.235],
  ["M9", 80.000, 39.235],
  ["M9", 80.000, 43.235],
  ["M9", 80.000, 47.235],
  ["M9", 80.000, 51.235],
  ["M9", 80.000, 85.235],
  ["M9", 80.000, 89.235],
  ["M9", 80.000, 93.235],
  ["M9", 80.000, 97.235],
  ["M9", 80.000, 101.235],
  ["M9", 80.000, 135.235],
  ["M9", 80.000, 139.235],
  ["M9", 80.000, 143.235],
  ["M9", 80.000, 147.235],
  ["M9", 80.000, 151.235],
  ["M9", 80.000, 185.235],
  ["M9", 80.000, 189.235],
  ["M9", 80.000, 193.235],
  ["M9", 80.000, 197.235],
  ["M9", 80.000, 201.235],
  ["M9", 80.000, 235.235],
  ["M9", 80.000, 239.235],
  ["M9", 80.000, 243.235],
  ["M9", 80.000, 247.235],
  ["M9", 80.000, 251.235],
  ["M9", 105.000, 35.235],
  ["M9", 105.000, 39.235],
  ["M9", 105.000, 43.235],
  ["M9", 105.000, 47.235],
  ["M9", 105.000, 51.235],
  ["M9", 105.000, 85.235],
  ["M9", 105.000, 89.235],
  ["M9", 105.000, 93.235],
  ["M9", 105.000, 97.235],
  ["M9", 105.000, 101.235],
  ["M9", 105.000, 135.235],
  ["M9", 105.000, 139.235],
  ["M9", 105.000, 143.235],
  ["M9", 105.000, 147.235],
  ["M9", 105.000, 151.235],
  ["M9", 105.000, 185.235],
  ["M9", 105.000, 189.235],
  ["M9", 105.000, 193.235],
  ["M9", 105.000, 197.235],
  ["M9", 105.000, 201.235],
  ["M9", 105.000, 235.235],
  ["M9", 105.000, 239.235],
  ["M9", 105.000, 243.235],
  ["M9", 105.000, 247.235],
  ["M9", 105.000, 251.235],
  ["M9", 130.000, 35.235],
  ["M9", 130.000, 39.235],
  ["M9", 130.000, 43.235],
  ["M9", 130.000, 47.235],
  ["M9", 130.000, 51.235],
  ["M9", 130.000, 85.235],
  ["M9", 130.000, 89.235],
  ["M9", 130.000, 93.235],
  ["M9", 130.000, 97.235],
  ["M9", 130.000, 101.235],
  ["M9", 130.000, 135.235],
  ["M9", 130.000, 139.235],
  ["M9", 130.000, 143.235],
  ["M9", 130.000, 147.235],
  ["M9", 130.000, 151.235],
  ["M9", 130.000, 185.235],
  ["M9", 130.000, 189.235],
  ["M9", 130.000, 193.235],
  ["M9", 130.000, 197.235],
  ["M9", 130.000, 201.235],
  ["M9", 130.000, 235.235],
  ["M9", 130.000, 239.235],
  ["M9", 130.000, 243.235],
  ["M9", 130.000, 247.235],
  ["M9", 130.000, 251.235],
  ["M9", 155.000, 35.235],
  ["M9", 155.000, 39.235],
  ["M9", 155.000, 43.235],
  ["M9", 155.000, 47.235],
  ["M9", 155.000, 51.235],
  ["M9", 155.000, 85.235],
  ["M9", 155.000, 89.235],
  ["M9", 155.000, 93.235],
  ["M9", 155.000, 97.235],
  ["M9", 155.000, 101.235],
  ["M9", 155.000, 135.235],
  ["M9", 155.000, 139.235],
  ["M9", 155.000, 143.235],
  ["M9", 155.000, 147.235],
  ["M9", 155.000, 151.235],
  ["M9", 155.000, 185.235],
  ["M9", 155.000, 189.235],
  ["M9", 155.000, 193.235],
  ["M9", 155.000, 197.235],
  ["M9", 155.000, 201.235],
  ["M9", 155.000, 235.235],
  ["M9", 155.000, 239.235],
  ["M9", 155.000, 243.235],
  ["M9", 155.000, 247.235],
  ["M9", 155.000, 251.235],
  ["M9", 180.000, 35.235],
  ["M9", 180.000, 39.235],
  ["M9", 180.000, 43.235],
  ["M9", 180.000, 47.235],
  ["M9", 180.000, 51.235],
  ["M9", 180.000, 85.235],
  ["M9", 180.000, 89.235],
  ["M9", 180.000, 93.235],
  ["M9", 180.000, 97.235],
  ["M9", 180.000, 101.235],
  ["M9", 180.000, 135.235],
  ["M9", 180.000, 139.235],
  ["M9", 180.000, 143.235],
  ["M9", 180.000, 147.235],
  ["M9", 180.000, 151.235],
  ["M9", 180.000, 185.235],
  ["M9", 180.000, 189.235],
  ["M9", 180.000, 193.235],
  ["M9", 180.000, 197.235],
  ["M9", 180.000, 201.235],
  ["M9", 180.000, 235.235],
  ["M9", 180.000, 239.235],
  ["M9", 180.000, 243.235],
  ["M9", 180.000, 247.235],
  ["M9", 180.000, 251.235],
  ["M9", 205.000, 35.235],
  ["M9", 205.000, 39.235],
  ["M9", 205.000, 43.235],
  ["M9", 205.000, 47.235],
  ["M9", 205.000, 51.235],
  ["M9", 205.000, 85.235],
  ["M9", 205.000, 89.235],
  ["M9", 205.000, 93.235],
  ["M9", 205.000, 97.235],
  ["M9", 205.000, 101.235],
  ["M9", 205.000, 135.235],
  ["M9", 205.000, 139.235],
  ["M9", 205.000, 143.235],
  ["M9", 205.000, 147.235],
  ["M9", 205.000, 151.235],
  ["M9", 205.000, 185.235],
  ["M9", 205.000, 189.235],
  ["M9", 205.000, 193.235],
  ["M9", 205.000, 197.235],
  ["M9", 205.000, 201.235],
  ["M9", 205.000, 235.235],
  ["M9", 205.000, 239.235],
  ["M9", 205.000, 243.235],
  ["M9", 205.000, 247.235],
  ["M9", 205.000, 251.235],
  ["M9", 230.000, 35.235],
  ["M9", 230.000, 39.235],
  ["M9", 230.000, 43.235],
  ["M9", 230.000, 47.235],
  ["M9", 230.000, 51.235],
  ["M9", 230.000, 85.235],
  ["M9", 230.000, 89.235],
  ["M9", 230.000, 93.235],
  ["M9", 230.000, 97.235],
  ["M9", 230.000, 101.235],
  ["M9", 230.000, 135.235],
  ["M9", 230.000, 139.235],
  ["M9", 230.000, 143.235],
  ["M9", 230.000, 147.235],
  ["M9", 230.000, 151.235],
  ["M9", 230.000, 185.235],
  ["M9", 230.000, 189.235],
  ["M9", 230.000, 193.235],
  ["M9", 230.000, 197.235],
  ["M9", 230.000, 201.235],
  ["M9", 230.000, 235.235],
  ["M9", 230.000, 239.235],
  ["M9", 230.000, 243.235],
  ["M9", 230.000, 247.235],
  ["M9", 230.000, 251.235],
  ["M9", 255.000, 35.235],
  ["M9", 255.000, 39.235],
  ["M9", 255.000, 43.235],
  ["M9", 255.000, 47.235],
  ["M9", 255.000, 51.235],
  ["M9", 255.000, 85.235],
  ["M9", 255.000, 89.235],
  ["M9", 255.000, 93.235],
  ["M9", 255.000, 97.235],
  ["M9", 255.000, 101.235],
  ["M9", 255.000, 135.235],
  ["M9", 255.000, 139.235],
  ["M9", 255.000, 143.235],
  ["M9", 255.000, 147.235],
  ["M9", 255.000, 151.235],
  ["M9", 255.000, 185.235],
  ["M9", 255.000, 189.235],
  ["M9", 255.000, 193.235],
  ["M9", 255.000, 197.235],
  ["M9", 255.000, 201.235],
  ["M9", 255.000, 235.235],
  ["M9", 255.000, 239.235],
  ["M9", 255.000, 243.235],
  ["M9", 255.000, 247.235],
  ["M9", 255.000, 251.235],
  ["M9", 280.000, 35.235],
  ["M9", 280.000, 39.235],
  ["M9", 280.000, 43.235],
  ["M9", 280.000, 47.235],
  ["M9", 280.000, 51.235],
  ["M9", 280.000, 85.235],
  ["M9", 280.000, 89.235],
  ["M9", 280.000, 93.235],
  ["M9", 280.000, 97.235],
  ["M9", 280.000, 101.235],
  ["M9", 280.000, 135.235],
  ["M9", 280.000, 139.235],
  ["M9", 280.000, 143.235],
  ["M9", 280.000, 147.235],
  ["M9", 280.000, 151.235],
  ["M9", 280.000, 185.235],
  ["M9", 280.000, 189.235],
  ["M9", 280.000, 193.235],
  ["M9", 280.000, 197.235],
  ["M9", 280.000, 201.235],
  ["M9", 280.000, 235.235],
  ["M9", 280.000, 239.235],
  ["M9", 280.000, 243.235],
  ["M9", 280.000, 247.235],
  ["M9", 280.000, 251.235],
  ["M9", 305.000, 35.235],
  ["M9", 305.000, 39.235],
  ["M9", 305.000, 43.235],
  ["M9", 305.000, 47.235],
  ["M9", 305.000, 51.235],
  ["M9", 305.000, 85.235],
  ["M9", 305.000, 89.235],
  ["M9", 305.000, 93.235],
  ["M9", 305.000, 97.235],
  ["M9", 305.000, 101.235],
  ["M9", 305.000, 135.235],
  ["M9", 305.000, 139.235],
  ["M9", 305.000, 143.235],
  ["M9", 305.000, 147.235],
  ["M9", 305.000, 151.235],
  ["M9", 305.000, 185.235],
  ["M9", 305.000, 189.235],
  ["M9", 305.000, 193.235],
  ["M9", 305.000, 197.235],
  ["M9", 305.000, 201.235],
  ["M9", 305.000, 235.235],
  ["M9", 305.000, 239.235],
  ["M9", 305.000, 243.235],
  ["M9", 305.000, 247.235],
  ["M9", 305.000, 251.235],
]
