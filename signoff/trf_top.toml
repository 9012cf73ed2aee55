include = ["signoff/trf_top.limits.toml", "signoff/trf_top.bumps.toml"]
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

# Clock-domain crossings. The AHB-Lite slave and the registers meet through a request and
# acknowledge handshake with held data (block specification, Function; Enceladus-TRF specification, Crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.active"]
reason = "request, acknowledge and core-running flags of the register handshake, each through trf_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.req_write"]
reason = "held in the fabric domain from the request until the acknowledge returns; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "held in the core domain while the acknowledge is high; the slave reads them only in REQUEST with the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.running_n"]
modes = ["func"]
reason = "the core reset, pipelined in the core domain, is synchronized into the fabric domain so the slave answers ERROR while the core is in reset"

# The functional SDC drops setup from the scan inputs, which makes them asynchronous here.
# With scan_en held low they reach only SI pins that the chains' multiplexers do not
# select; make scan-func-proof shows it on the routed netlists of both levels.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "scan inputs carry nothing in functional mode; each reaches only deselected SI pins of its chain head (make scan-func-proof)"

# Fields that the port formats reserve (Enceladus-TRF interfaces)
[[allow]]
what = "constant_output"
names = ["rreq_data[92]", "rreq_data[93]", "rreq_data[94]", "rreq_data[95]"]
reason = "bits 95 to 92 of the read request are 0 by its format"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15 (Enceladus-TRF interfaces, Registers), so the upper half of the write data is never held"

[[allow]]
what = "unread_input"
names = ["desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]",
  "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
  "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]",
  "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
  "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]",
  "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
  "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
  "desc_data[125]", "desc_data[126]", "desc_data[127]", "cpl_hdr[9]", "cpl_hdr[10]", "cpl_hdr[11]",
  "cpl_hdr[12]", "cpl_hdr[13]", "cpl_hdr[14]", "cpl_hdr[15]", "cpl_hdr[16]", "cpl_hdr[17]",
  "cpl_hdr[18]", "cpl_hdr[19]", "cpl_hdr[20]", "cpl_hdr[21]", "cpl_hdr[22]", "cpl_hdr[23]",
  "cpl_hdr[24]", "cpl_hdr[25]", "cpl_hdr[26]", "cpl_hdr[27]", "cpl_hdr[28]", "cpl_hdr[29]",
  "cpl_hdr[30]", "cpl_hdr[31]", "ahb_htrans[0]"]
reason = "reserved descriptor and completion header bits are ignored, and AHB-Lite SEQ and NONSEQ are served alike"

# A completion that fills its QP's head slot leaves the payload port within 18 cycles
# (block specification, Known risks), measured by the bench's latency run.
[[goal]]
figure = "bench_latency_cycles"
max = 18
