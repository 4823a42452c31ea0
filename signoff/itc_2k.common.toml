# Bregenz-ITC release 3.0: modes at 850 MHz, with the 2,048-entry derivative's memories

[[mode]]
name = "func"
sdc = ["constraints/itc_2k_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_2k_shift.sdc"]

# own simulation models, since the kit's OR writes together or have the wrong ports
[[macro]]
name = "fakeram7_128x64"
model = ["d2k/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_mgmt"]
reason = "scan lockup latch (DLLx1) between the clk_mgmt and clk flops of chain 7, transparent while clk_mgmt is low"

# fixed AXI fields and unused bits of a table entry, which uses bits 0, 16 to 21 and 32 to 47
[[allow]]
what = "constant_output"
names = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]",
    "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_arlen", "axi_awlen", "axi_arsize",
    "axi_awsize", "axi_arburst", "axi_awburst", "axi_wstrb", "axi_wlast", "axi_wdata[1]",
    "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]",
    "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
    "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[22]",
    "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
    "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wdata[48]",
    "axi_wdata[49]", "axi_wdata[50]", "axi_wdata[51]", "axi_wdata[52]", "axi_wdata[53]",
    "axi_wdata[54]", "axi_wdata[55]", "axi_wdata[56]", "axi_wdata[57]", "axi_wdata[58]",
    "axi_wdata[59]", "axi_wdata[60]", "axi_wdata[61]", "axi_wdata[62]", "axi_wdata[63]",
    "axi_wdata[64]", "axi_wdata[65]", "axi_wdata[66]", "axi_wdata[67]", "axi_wdata[68]",
    "axi_wdata[69]", "axi_wdata[70]", "axi_wdata[71]", "axi_wdata[72]", "axi_wdata[73]",
    "axi_wdata[74]", "axi_wdata[75]", "axi_wdata[76]", "axi_wdata[77]", "axi_wdata[78]",
    "axi_wdata[79]", "axi_wdata[80]", "axi_wdata[81]", "axi_wdata[82]", "axi_wdata[83]",
    "axi_wdata[84]", "axi_wdata[85]", "axi_wdata[86]", "axi_wdata[87]", "axi_wdata[88]",
    "axi_wdata[89]", "axi_wdata[90]", "axi_wdata[91]", "axi_wdata[92]", "axi_wdata[93]",
    "axi_wdata[94]", "axi_wdata[95]", "axi_wdata[96]", "axi_wdata[97]", "axi_wdata[98]",
    "axi_wdata[99]", "axi_wdata[100]", "axi_wdata[101]", "axi_wdata[102]", "axi_wdata[103]",
    "axi_wdata[104]", "axi_wdata[105]", "axi_wdata[106]", "axi_wdata[107]", "axi_wdata[108]",
    "axi_wdata[109]", "axi_wdata[110]", "axi_wdata[111]", "axi_wdata[112]", "axi_wdata[113]",
    "axi_wdata[114]", "axi_wdata[115]", "axi_wdata[116]", "axi_wdata[117]", "axi_wdata[118]",
    "axi_wdata[119]", "axi_wdata[120]", "axi_wdata[121]", "axi_wdata[122]", "axi_wdata[123]",
    "axi_wdata[124]", "axi_wdata[125]", "axi_wdata[126]", "axi_wdata[127]"]
reason = "single aligned 16-byte INCR beats with every strobe set, and table entries whose unused bits are written as zero"

[[allow]]
what = "unread_input"
names = [
    "axi_rdata[1]", "axi_rdata[2]", "axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]",
    "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]",
    "axi_rdata[11]", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]", "axi_rdata[15]",
    "axi_rdata[22]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]",
    "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]",
    "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]",
    "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]",
    "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]",
    "axi_rdata[63]", "axi_rdata[64]", "axi_rdata[65]", "axi_rdata[66]", "axi_rdata[67]",
    "axi_rdata[68]", "axi_rdata[69]", "axi_rdata[70]", "axi_rdata[71]", "axi_rdata[72]",
    "axi_rdata[73]", "axi_rdata[74]", "axi_rdata[75]", "axi_rdata[76]", "axi_rdata[77]",
    "axi_rdata[78]", "axi_rdata[79]", "axi_rdata[80]", "axi_rdata[81]", "axi_rdata[82]",
    "axi_rdata[83]", "axi_rdata[84]", "axi_rdata[85]", "axi_rdata[86]", "axi_rdata[87]",
    "axi_rdata[88]", "axi_rdata[89]", "axi_rdata[90]", "axi_rdata[91]", "axi_rdata[92]",
    "axi_rdata[93]", "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[96]", "axi_rdata[97]",
    "axi_rdata[98]", "axi_rdata[99]", "axi_rdata[100]", "axi_rdata[101]", "axi_rdata[102]",
    "axi_rdata[103]", "axi_rdata[104]", "axi_rdata[105]", "axi_rdata[106]", "axi_rdata[107]",
    "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[112]",
    "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]",
    "axi_rdata[118]", "axi_rdata[119]", "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]",
    "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "read data bits outside the valid flag, the collection and the LPI of a table entry are ignored"

# register port handshake between clk_mgmt and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_regs.core_acknowledge", "u_regs.core_not_ready"]
reason = "request, acknowledge and not-ready levels of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.mgmt_rdata"]
reason = "read data is held in the core until its acknowledge, and taken on the management side only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_data", "u_regs.held_write"]
reason = "the access is held on the management side while the request is up, and the core acts on it only once the synchronized request is seen"

[power]
workload = "test=workload,period_ns=1.176"
