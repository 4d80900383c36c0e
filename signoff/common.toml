# MACROS

# The timer reads copies of the kit's views without their power groups, so
# that power analysis counts the macro figures of the limits alone.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/views/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout after the floorplan"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["s_ahb_htrans[0]"]
reason = "AHB-Lite transfers are told apart by HTRANS[1] alone: NONSEQ and SEQ start a transfer, IDLE and BUSY do not"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin, taken on both edges by the two flops of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the core reset through the bypass around u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q"]
reason = "the register request into the core, through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q"]
reason = "the acknowledge back to the fabric, through u_ahb.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2_q"]
reason = "the core reset as the fabric sees it, through u_ahb.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr_q", "u_ahb.req_wdata_q", "u_ahb.req_write_q"]
reason = "address, data and direction stay still in the fabric while the request is up, and the core reads them only after u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata_q", "u_regs.rsp_error_q"]
reason = "read data and error stay still in the core while the acknowledge is up, and the fabric loads them only after u_ack_sync"

# POWER

[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_from_ns"              # the workload prints the window of full load
to_ns = "virus_to_ns"
