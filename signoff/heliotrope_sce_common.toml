# checks and listings of both speed grades

# macros, with models that write as the macro does
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# presetn is the APB3 reset, sampled on pclk, so in FULL and LOW it has the APB ports' 2.0 ns
[[timing.port]]
name = "presetn"
modes = ["FULL", "LOW"]
input_ns = [0.0, 2.0]

# scan chains are stitched in the layout, so the RTL's tied scan outputs and unread scan inputs differ
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# structure
[[allow]]
what = "constant_output"
names = ["rreq_data[3]", "rreq_data[59]", "rreq_data[60]", "rreq_data[61]", "rreq_data[62]", "rreq_data[63]", "rreq_data[64]", "rreq_data[65]", "rreq_data[66]", "rreq_data[67]", "rreq_data[68]", "rreq_data[69]", "rreq_data[70]", "rreq_data[71]"]
reason = "bit 3 of the read request's slot field and the reserved bits 71 to 59 are 0 by the interface: there are eight slots"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the map has a field above bit 2"

# crossings
[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_control.u_apb_registers.*"]
reason = "presetn is the synchronous reset of the APB registers and an APB input on pclk: the constraints give it the 2.0 ns APB budget and a hold check at these registers in FULL and LOW"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "rst_n, and presetn through the power-on reset that both form when low together, enter only the reset synchronizers; presetn's paths to the APB registers are the entry above"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_registers.request", "u_control.u_core_registers.acknowledge", "u_control.u_apb_registers.prchk_mask"]
reason = "four-phase handshake of core register accesses and rate switches, and the quasi-static check mask"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_clock_root.u_sync_a.q", "u_control.u_clock_root.u_sync_b.q", "u_control.u_clock_root.select_low"]
to = ["u_control.u_clock_root.u_sync_a.first", "u_control.u_clock_root.u_sync_b.first"]
gated_by = ["u_control.u_clock_root.select_low"]
reason = "each root gate opens only after the other side's closed state has reached it; the clock selection gates the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_clock_root.select_low", "u_control.u_clock_root.u_sync_a.q", "u_control.u_clock_root.u_sync_b.q"]
to = ["u_control.u_apb_registers.u_sync_rate.first"]
reason = "the rate in force and the open state of each root gate, read back in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_registers.request_write", "u_control.u_apb_registers.request_index", "u_control.u_apb_registers.request_bit"]
reason = "payload of the register handshake, held while the request is synchronized into the core"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_registers.response", "u_control.u_core_registers.response_error"]
reason = "answer of the register handshake, held while the acknowledge is synchronized into the APB domain"
