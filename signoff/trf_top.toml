include = "signoff/trf_top.limits.toml"
design = "design.json"

[vars]
slice = "build/trf_slice"

[files]
synth = "build/trf_top/1_synth.v"
odb = "build/trf_top/final.odb"
gds = "build/trf_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/trf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trf_top.shift.sdc"]

# In shift the tester drives and strobes the functional pins like the scan pins,
# a quarter of the 10 ns period from the edge.

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "rreq_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "pay_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In functional mode the chains' ends still carry register outputs; they keep the
# descriptors' budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "trf_slice"
lef = "$slice/trf_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/trf_slice_SS.lib", typical = "$slice/trf_slice_TT.lib", fast = "$slice/trf_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"
