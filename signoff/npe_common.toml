# Node prefetch engine: macros, structure, crossings and power of every layout of the block

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

# Structure: what the netlist holds by design
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from fab_clk to core_clk flip-flops; transparent only while fab_clk is low, in shift"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one aligned 64-byte node: address bits 5:0 are 0, and the length, size and burst type are fixed (interface, AXI read master)"

[[allow]]
what = "unread_input"
names = ["dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]", "dsc_data[64]", "dsc_data[65]", "dsc_data[66]", "dsc_data[67]", "dsc_data[68]", "dsc_data[69]", "dsc_data[70]", "dsc_data[71]", "dsc_data[72]", "dsc_data[73]", "dsc_data[74]", "dsc_data[75]", "dsc_data[76]", "dsc_data[77]", "dsc_data[78]", "dsc_data[79]", "dsc_data[80]", "dsc_data[81]", "dsc_data[82]", "dsc_data[83]", "dsc_data[84]", "dsc_data[85]", "dsc_data[86]", "dsc_data[87]", "dsc_data[88]", "dsc_data[89]", "dsc_data[90]", "dsc_data[91]", "dsc_data[92]", "dsc_data[93]", "dsc_data[94]", "dsc_data[95]", "dsc_data[96]", "dsc_data[97]", "dsc_data[98]", "dsc_data[99]", "dsc_data[100]", "dsc_data[101]", "dsc_data[102]", "dsc_data[103]", "dsc_data[104]", "dsc_data[105]", "dsc_data[106]", "dsc_data[107]", "dsc_data[108]", "dsc_data[109]", "dsc_data[110]", "dsc_data[111]", "dsc_data[112]", "dsc_data[113]", "dsc_data[114]", "dsc_data[115]", "dsc_data[116]", "dsc_data[117]", "dsc_data[118]", "dsc_data[119]", "dsc_data[120]", "dsc_data[121]", "dsc_data[122]", "dsc_data[123]"]
reason = "bits 123:53 of a packet are ignored in every packet type (interface, Packets)"

# Crossings between core_clk and fab_clk, and the asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset pin enters through its own three-flop synchroniser, whose output resets its domain; test mode passes the pin around it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.u_request_fifo.read_gray", "u_fetch.u_request_fifo.write_gray", "u_fetch.u_return_fifo.read_gray", "u_fetch.u_return_fifo.write_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[2]", "u_fab_reset.stage[2]", "u_fetch.u_core_reset_sync.stage[1]", "u_fetch.u_fabric_reset_sync.stage[1]"]
reason = "each domain's reset level, and its echo back, into two-flop synchronisers for the reset handshake between the domains"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.u_request_fifo.g_entry[*].word", "u_fetch.u_return_fifo.g_entry[*].word"]
reason = "FIFO words, read only where the synchronised Gray write pointer shows them written"

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
