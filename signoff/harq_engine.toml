# ============================================================================
# harq_engine.toml : sign-off configuration of harq_engine
# ============================================================================

include = "signoff/harq_engine.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- modes
# One SDC serves both modes, which it tells apart by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["flow/sdc/harq_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/harq_engine.sdc"]

# ---------------------------------------------------------------- timing
[timing]
max_delay_ns = 1.0             # crossings and reset inputs, one core_clk period

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched after placement"

# ---------------------------------------------------------------- crossings
# Every signal between core_clk and apb_clk passes the request and
# acknowledge loop of cdc_bridge, whose data words are held while in flight.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.acknowledge"]
to     = ["u_cdc_bridge.u_acknowledge_sync.*"]
stages = 3
reason = "loop acknowledge into core_clk, three stages for the 15-year life"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.request"]
to     = ["u_cdc_bridge.u_request_sync.*"]
stages = 2
reason = "loop request into apb_clk, two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.core_ready"]
to     = ["u_cdc_bridge.u_core_ready_sync.*"]
stages = 2
reason = "core ready status into apb_clk, two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.hold_value*", "u_cdc_bridge.hold_fresh"]
reason = "configuration held by the APB side while the acknowledge is high, taken by the core on the synchronized acknowledge"

# Synthesis names the snapshot register after the apb_counts output it drives.
[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.apb_counts*"]
reason = "counter snapshot held by the core while the request is high, copied by the APB side on the synchronized request"

# Reset entries are for func only. In shift, scan_mode holds every rst_sync
# clear inactive, so the resets start no path there and a shift entry would
# match nothing.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.*"]
stages = 3
modes  = ["func"]
reason = "core reset asserted asynchronously and released through three stages of rst_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_apb_sync.*"]
stages = 2
modes  = ["func"]
reason = "core reset as seen by the APB side, released through two stages of rst_sync on apb_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_rst_core_sync.*"]
stages = 3
modes  = ["func"]
reason = "APB reset as seen by the core side, released through three stages of rst_sync on core_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_rst_sync.*"]
stages = 2
modes  = ["func"]
reason = "APB reset asserted asynchronously and released through two stages of rst_sync"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits and write data bits that no register field holds"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[23]", "apb_prdata[31]", "apb_pready"]
reason = "read data bits that are 0 in every register, and a slave with no wait states"

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ---------------------------------------------------------------- abstract
# The committed LEF and Liberty views (make copy-views) against each rebuild
[[rebuilt]]
committed = "views/harq_engine.lef"
built     = "build/flow/views/harq_engine.lef"

[[rebuilt]]
committed = "views/harq_engine_*.lib"
built     = "build/flow/views/harq_engine_*.lib"

# ---------------------------------------------------------------- macros
# Kit macros, used in place. The kit's fakeregfile models have other ports,
# so the project's own models stand in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- power
# Feed points on the M9 straps under the SoC's bumps: 50 um apart for each
# rail, the rails offset by 25 um, the grid starting 25 um from the block's
# lower left corner (make power-sources writes them from the floorplan).
[power]
sources.VDD = [
  ["M9", 28.000, 19.000], ["M9", 28.000, 23.000], ["M9", 28.000, 27.000], ["M9", 28.000, 31.000],
  ["M9", 22.600, 19.000], ["M9", 22.600, 23.000], ["M9", 22.600, 27.000], ["M9", 22.600, 31.000],
  ["M9", 17.200, 19.000], ["M9", 17.200, 23.000], ["M9", 17.200, 27.000], ["M9", 17.200, 31.000],
  ["M9", 28.000, 69.000], ["M9", 28.000, 73.000], ["M9", 28.000, 77.000], ["M9", 28.000, 81.000],
  ["M9", 22.600, 69.000], ["M9", 22.600, 73.000], ["M9", 22.600, 77.000], ["M9", 22.600, 81.000],
  ["M9", 17.200, 69.000], ["M9", 17.200, 73.000], ["M9", 17.200, 77.000], ["M9", 17.200, 81.000],
  ["M9", 28.000, 119.000], ["M9", 28.000, 123.000], ["M9", 28.000, 127.000], ["M9", 22.600, 119.000],
  ["M9", 22.600, 123.000], ["M9", 22.600, 127.000], ["M9", 17.200, 119.000], ["M9", 17.200, 123.000],
  ["M9", 17.200, 127.000], ["M9", 82.000, 19.000], ["M9", 82.000, 23.000], ["M9", 82.000, 27.000],
  ["M9", 82.000, 31.000], ["M9", 76.600, 19.000], ["M9", 76.600, 23.000], ["M9", 76.600, 27.000],
  ["M9", 76.600, 31.000], ["M9", 71.200, 19.000], ["M9", 71.200, 23.000], ["M9", 71.200, 27.000],
  ["M9", 71.200, 31.000], ["M9", 82.000, 69.000], ["M9", 82.000, 73.000], ["M9", 82.000, 77.000],
  ["M9", 82.000, 81.000], ["M9", 76.600, 69.000], ["M9", 76.600, 73.000], ["M9", 76.600, 77.000],
  ["M9", 76.600, 81.000], ["M9", 71.200, 69.000], ["M9", 71.200, 73.000], ["M9", 71.200, 77.000],
  ["M9", 71.200, 81.000], ["M9", 82.000, 119.000], ["M9", 82.000, 123.000], ["M9", 82.000, 127.000],
  ["M9", 76.600, 119.000], ["M9", 76.600, 123.000], ["M9", 76.600, 127.000], ["M9", 71.200, 119.000],
  ["M9", 71.200, 123.000], ["M9", 71.200, 127.000],
]
sources.VSS = [
  ["M9", 57.700, 44.000], ["M9", 57.700, 48.000], ["M9", 57.700, 52.000], ["M9", 57.700, 56.000],
  ["M9", 52.300, 44.000], ["M9", 52.300, 48.000], ["M9", 52.300, 52.000], ["M9", 52.300, 56.000],
  ["M9", 46.900, 44.000], ["M9", 46.900, 48.000], ["M9", 46.900, 52.000], ["M9", 46.900, 56.000],
  ["M9", 57.700, 94.000], ["M9", 57.700, 98.000], ["M9", 57.700, 102.000], ["M9", 57.700, 106.000],
  ["M9", 52.300, 94.000], ["M9", 52.300, 98.000], ["M9", 52.300, 102.000], ["M9", 52.300, 106.000],
  ["M9", 46.900, 94.000], ["M9", 46.900, 98.000], ["M9", 46.900, 102.000], ["M9", 46.900, 106.000],
  ["M9", 95.500, 44.000], ["M9", 95.500, 48.000], ["M9", 95.500, 52.000], ["M9", 95.500, 56.000],
  ["M9", 95.500, 94.000], ["M9", 95.500, 98.000], ["M9", 95.500, 102.000], ["M9", 95.500, 106.000],
]
