include = "signoff/voq_top.limits.toml"
design = "designs/voq_top.json"
patience = 4

[files]
synth = "build/voq_top/synth.v"
odb = "build/voq_top/final.odb"
def = "build/voq_top/final/voq_top.def"
gds = "build/voq_top/final/voq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_top.shift.sdc"]

[[macro]]
name = "voq_slice"
lef = "build/voq_slice/abstract/voq_slice.lef"
gds = "build/voq_slice/final/voq_slice.gds"
lib = { slow = "build/voq_slice/abstract/voq_slice.slow.lib", typical = "build/voq_slice/abstract/voq_slice.typical.lib", fast = "build/voq_slice/abstract/voq_slice.fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/macros/fakeregfile_64x64.lef"
lib = { typical = "build/kit/macros/fakeregfile_64x64.lib" }
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/macros/fakeregfile_128x64.lef"
lib = { typical = "build/kit/macros/fakeregfile_128x64.lib" }
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "build/kit/macros/fakeram7_256x34.lef"
lib = { typical = "build/kit/macros/fakeram7_256x34.lib" }
model = ["rtl/macro_models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "build/kit/macros/fakeram7_64x256.lef"
lib = { typical = "build/kit/macros/fakeram7_64x256.lib" }
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# ports that the interface specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]"]
reason = "the interface specification, Requests (req): req_data holds zero in bits [20:16]"

[[allow]]
what = "unread_input"
names = ["gnt_data[15]", "gnt_data[16]", "gnt_data[17]", "gnt_data[18]", "gnt_data[19]", "gnt_data[20]"]
reason = "the interface specification, Grants (gnt): bits [20:15] of gnt_data are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the interface specification, Register access (ahb): a transfer starts on NONSEQ or SEQ, which are the codes with bit 1 high, and IDLE and BUSY both get a zero-wait OKAY, so bit 0 changes no response"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the hub's flops are swapped for scan flops and stitched into the sixteen chains through the slices in the database, which rewires the scan_in pins of the slices that a hub segment feeds; with scan_en at 0 those pins reach only the scan inputs of the slice's chain heads, which its scan flops do not select"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous to both clocks, synchronised in reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.core_reset", "u_reset_sync.fab_reset"]
reason = "each domain's reset is seen in the other through a synchroniser"

# crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_grant_cdc.u_fifo.write_gray", "u_grant_cdc.u_fifo.read_gray", "u_req_cdc.u_fifo.write_gray", "u_req_cdc.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a cycle"

[[crossing]]
scheme = "qualified"
from = ["u_grant_cdc.u_fifo.g_entry*.word", "u_req_cdc.u_fifo.g_entry*.word"]
reason = "FIFO words are read only once the write pointer has crossed"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_hub_ahb.access_request", "u_hub_regs.access_ack", "u_hub_regs.core_ready"]
reason = "request and acknowledge of the register access handshake, and the ready status"

[[crossing]]
scheme = "qualified"
from = ["u_hub_ahb.access_word", "u_hub_ahb.access_write", "u_hub_ahb.access_wdata", "u_hub_regs.u_rdata.value"]
reason = "address, write data and read data are held until the other side has seen the request or the acknowledge"
