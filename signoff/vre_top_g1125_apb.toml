# ============================================================================
# vre_top_g1125_apb.toml  Sign-off of the top of release 2.2 at 1.125 GHz
# ============================================================================

include = "signoff/vre_top_g1125_pg.limits.toml"
design  = "apb/design_g1125.json"
patience = 8

# Release 2.2's top is a new run of the grade's top flow on the patched
# RTL, with release 2.1's grid added to it (make/apb_run.mk). Equivalence
# compares its layout with the run's own synthesis. At 889 ps the modes
# are release 1.x's, the requirements' constraints.
[files]
synth = "build/vre_top_apb/results/asap7/vre_top/base/1_2_yosys.v"
odb   = "build/vre_top_apb/results/asap7/vre_top/pg/6_final.odb"
gds   = "build/vre_top_apb/results/asap7/vre_top/pg/6_final.gds"

# ============================================================================
# Drop-in frame
# ============================================================================

[frozen]
start  = "g1200/start/vre_top.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 2.2 drops into the cluster in place of releases 1.x to 2.1, so its new top keeps their outline, pins and pin order"

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name = "vre_tile"
lef  = "build/vre_top_g1200/tile/vre_tile.lef"
gds  = "build/vre_tile_g1200/results/asap7/vre_tile/base/6_final.gds"
lib  = { slow = "build/vre_top_g1200/tile/vre_tile_ss.lib", typical = "build/vre_top_g1200/tile/vre_tile_tt.lib", fast = "build/vre_top_g1200/tile/vre_tile_ff.lib" }
report = "build/signoff/vre_tile_g1125_pg_full/report.json"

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

# In functional mode the scan ports keep 40% of the period each way, as
# the SDC states them.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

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

# The package feeds each rail from a checkerboard of micro-bumps, each on an
# M9 landing of its own net, so sign-off feeds the grid at the bumps only.
[power]
# Written by 'make top-bumps' from 2_floorplan.odb:
# 6 x 6 micro-bumps at 50 um, VDD and VSS alternating, the first
# VDD bump at (31.735, 20.800), each fed at 5 points under its 25 um pad.
sources.VDD = [
  ["M9", 31.735, 8.300],
  ["M9", 31.735, 14.550],
  ["M9", 31.735, 20.800],
  ["M9", 31.735, 27.050],
  ["M9", 31.735, 33.300],
  ["M9", 31.735, 108.300],
  ["M9", 31.735, 114.550],
  ["M9", 31.735, 120.800],
  ["M9", 31.735, 127.050],
  ["M9", 31.735, 133.300],
  ["M9", 31.735, 208.300],
  ["M9", 31.735, 214.550],
  ["M9", 31.735, 220.800],
  ["M9", 31.735, 227.050],
  ["M9", 31.735, 233.300],
  ["M9", 81.735, 58.300],
  ["M9", 81.735, 64.550],
  ["M9", 81.735, 70.800],
  ["M9", 81.735, 77.050],
  ["M9", 81.735, 83.300],
  ["M9", 81.735, 158.300],
  ["M9", 81.735, 164.550],
  ["M9", 81.735, 170.800],
  ["M9", 81.735, 177.050],
  ["M9", 81.735, 183.300],
  ["M9", 81.735, 258.300],
  ["M9", 81.735, 264.550],
  ["M9", 81.735, 270.800],
  ["M9", 81.735, 277.050],
  ["M9", 81.735, 283.300],
  ["M9", 131.735, 8.300],
  ["M9", 131.735, 14.550],
  ["M9", 131.735, 20.800],
  ["M9", 131.735, 27.050],
  ["M9", 131.735, 33.300],
  ["M9", 131.735, 108.300],
  ["M9", 131.735, 114.550],
  ["M9", 131.735, 120.800],
  ["M9", 131.735, 127.050],
  ["M9", 131.735, 133.300],
  ["M9", 131.735, 208.300],
  ["M9", 131.735, 214.550],
  ["M9", 131.735, 220.800],
  ["M9", 131.735, 227.050],
  ["M9", 131.735, 233.300],
  ["M9", 181.735, 58.300],
  ["M9", 181.735, 64.550],
  ["M9", 181.735, 70.800],
  ["M9", 181.735, 77.050],
  ["M9", 181.735, 83.300],
  ["M9", 181.735, 158.300],
  ["M9", 181.735, 164.550],
  ["M9", 181.735, 170.800],
  ["M9", 181.735, 177.050],
  ["M9", 181.735, 183.300],
  ["M9", 181.735, 258.300],
  ["M9", 181.735, 264.550],
  ["M9", 181.735, 270.800],
  ["M9", 181.735, 277.050],
  ["M9", 181.735, 283.300],
  ["M9", 231.735, 8.300],
  ["M9", 231.735, 14.550],
  ["M9", 231.735, 20.800],
  ["M9", 231.735, 27.050],
  ["M9", 231.735, 33.300],
  ["M9", 231.735, 108.300],
  ["M9", 231.735, 114.550],
  ["M9", 231.735, 120.800],
  ["M9", 231.735, 127.050],
  ["M9", 231.735, 133.300],
  ["M9", 231.735, 208.300],
  ["M9", 231.735, 214.550],
  ["M9", 231.735, 220.800],
  ["M9", 231.735, 227.050],
  ["M9", 231.735, 233.300],
  ["M9", 281.735, 58.300],
  ["M9", 281.735, 64.550],
  ["M9", 281.735, 70.800],
  ["M9", 281.735, 77.050],
  ["M9", 281.735, 83.300],
  ["M9", 281.735, 158.300],
  ["M9", 281.735, 164.550],
  ["M9", 281.735, 170.800],
  ["M9", 281.735, 177.050],
  ["M9", 281.735, 183.300],
  ["M9", 281.735, 258.300],
  ["M9", 281.735, 264.550],
  ["M9", 281.735, 270.800],
  ["M9", 281.735, 277.050],
  ["M9", 281.735, 283.300],
]
sources.VSS = [
  ["M9", 31.735, 58.300],
  ["M9", 31.735, 64.550],
  ["M9", 31.735, 70.800],
  ["M9", 31.735, 77.050],
  ["M9", 31.735, 83.300],
  ["M9", 31.735, 158.300],
  ["M9", 31.735, 164.550],
  ["M9", 31.735, 170.800],
  ["M9", 31.735, 177.050],
  ["M9", 31.735, 183.300],
  ["M9", 31.735, 258.300],
  ["M9", 31.735, 264.550],
  ["M9", 31.735, 270.800],
  ["M9", 31.735, 277.050],
  ["M9", 31.735, 283.300],
  ["M9", 81.735, 8.300],
  ["M9", 81.735, 14.550],
  ["M9", 81.735, 20.800],
  ["M9", 81.735, 27.050],
  ["M9", 81.735, 33.300],
  ["M9", 81.735, 108.300],
  ["M9", 81.735, 114.550],
  ["M9", 81.735, 120.800],
  ["M9", 81.735, 127.050],
  ["M9", 81.735, 133.300],
  ["M9", 81.735, 208.300],
  ["M9", 81.735, 214.550],
  ["M9", 81.735, 220.800],
  ["M9", 81.735, 227.050],
  ["M9", 81.735, 233.300],
  ["M9", 131.735, 58.300],
  ["M9", 131.735, 64.550],
  ["M9", 131.735, 70.800],
  ["M9", 131.735, 77.050],
  ["M9", 131.735, 83.300],
  ["M9", 131.735, 158.300],
  ["M9", 131.735, 164.550],
  ["M9", 131.735, 170.800],
  ["M9", 131.735, 177.050],
  ["M9", 131.735, 183.300],
  ["M9", 131.735, 258.300],
  ["M9", 131.735, 264.550],
  ["M9", 131.735, 270.800],
  ["M9", 131.735, 277.050],
  ["M9", 131.735, 283.300],
  ["M9", 181.735, 8.300],
  ["M9", 181.735, 14.550],
  ["M9", 181.735, 20.800],
  ["M9", 181.735, 27.050],
  ["M9", 181.735, 33.300],
  ["M9", 181.735, 108.300],
  ["M9", 181.735, 114.550],
  ["M9", 181.735, 120.800],
  ["M9", 181.735, 127.050],
  ["M9", 181.735, 133.300],
  ["M9", 181.735, 208.300],
  ["M9", 181.735, 214.550],
  ["M9", 181.735, 220.800],
  ["M9", 181.735, 227.050],
  ["M9", 181.735, 233.300],
  ["M9", 231.735, 58.300],
  ["M9", 231.735, 64.550],
  ["M9", 231.735, 70.800],
  ["M9", 231.735, 77.050],
  ["M9", 231.735, 83.300],
  ["M9", 231.735, 158.300],
  ["M9", 231.735, 164.550],
  ["M9", 231.735, 170.800],
  ["M9", 231.735, 177.050],
  ["M9", 231.735, 183.300],
  ["M9", 231.735, 258.300],
  ["M9", 231.735, 264.550],
  ["M9", 231.735, 270.800],
  ["M9", 231.735, 277.050],
  ["M9", 231.735, 283.300],
  ["M9", 281.735, 8.300],
  ["M9", 281.735, 14.550],
  ["M9", 281.735, 20.800],
  ["M9", 281.735, 27.050],
  ["M9", 281.735, 33.300],
  ["M9", 281.735, 108.300],
  ["M9", 281.735, 114.550],
  ["M9", 281.735, 120.800],
  ["M9", 281.735, 127.050],
  ["M9", 281.735, 133.300],
  ["M9", 281.735, 208.300],
  ["M9", 281.735, 214.550],
  ["M9", 281.735, 220.800],
  ["M9", 281.735, 227.050],
  ["M9", 281.735, 233.300],
]
