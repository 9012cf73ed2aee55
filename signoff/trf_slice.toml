include = "signoff/trf_slice.limits.toml"
design = "designs/trf_slice.json"

[files]
synth = "build/trf_slice/1_synth.v"
odb = "build/trf_slice/final.odb"
gds = "build/trf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/trf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trf_slice.shift.sdc"]

# Every slice port is a register inside the slice; the top's column stage has
# 60% of the period outside it.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "rreq_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "rreq_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "tagfree_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "tagfree_*"
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "pay_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "pay_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 6.0]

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
