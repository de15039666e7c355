include = "signoff/pascoite_ntb_lp.limits.toml"
design = "design.json"
patience = 3

# build folder of the flow, another one with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/pascoite_ntb.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drivers and loads beyond the specification's data ports
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# shift mode keeps the functional budgets and gives the scan ports a fifth of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cw_*"
modes = ["shift"]
input_ns = [0.0, 0.5415]
output_ns = [0.0, 0.5415]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "dd_*"
modes = ["shift"]
output_ns = [0.0, 0.5415]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lk_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_irq"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_outbound.data_write_gray", "u_outbound.data_read_gray", "u_outbound.header_write_gray", "u_outbound.header_read_gray", "u_cpl_fifo.write_gray", "u_cpl_fifo.read_gray"]
reason = "Gray pointers of the outbound data and header FIFOs and of the completion FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_outbound.u_crossing_reset.core_run", "u_outbound.u_crossing_reset.link_state", "u_cpl_fifo.u_crossing_reset.core_run", "u_cpl_fifo.u_crossing_reset.link_state"]
reason = "levels of the reset handshake that clears each crossing FIFO on both sides as one unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_req", "u_regs.reg_ack", "u_regs.reg_alive"]
reason = "four-phase register request and acknowledge, and the level that tells the APB side the core domain is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_irq"]
reason = "the interrupt level, read by the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["lk_up"]
reason = "link state level from the PCIe controller, with no clock of its own"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_write", "u_apb.reg_address", "u_apb.reg_wdata"]
reason = "held while the register request is up, and taken after the request is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "held while the acknowledge is up, and taken after the acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_outbound.g_header[*].entry_hdr", "u_outbound.g_header[*].entry_beats", "u_outbound.g_header[*].entry_epoch", "u_outbound.g_side[*].entry_epoch", "u_outbound.g_side[*].entry_dwen", "u_outbound.session_epoch"]
reason = "outbound header and side words, read only below the synchronized write pointer; the session epoch is held while core_run is high"

[[crossing]]
scheme = "qualified"
from = ["u_cpl_fifo.g_entry[*].is_cpl", "u_cpl_fifo.g_entry[*].requester", "u_cpl_fifo.g_entry[*].tag", "u_cpl_fifo.g_entry[*].status", "u_cpl_fifo.g_entry[*].dw0"]
reason = "completion FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each pin clears only its domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in scan mode each reset comes from its pin through the bypass, and the tester holds it inactive while shifting"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = [
  "lk_rx_data[32]", "lk_rx_data[33]", "lk_rx_data[34]", "lk_rx_data[35]", "lk_rx_data[36]", "lk_rx_data[37]", "lk_rx_data[38]", "lk_rx_data[39]",
  "lk_rx_data[40]", "lk_rx_data[41]", "lk_rx_data[42]", "lk_rx_data[43]", "lk_rx_data[44]", "lk_rx_data[45]", "lk_rx_data[46]", "lk_rx_data[47]",
  "lk_rx_data[48]", "lk_rx_data[49]", "lk_rx_data[50]", "lk_rx_data[51]", "lk_rx_data[52]", "lk_rx_data[53]", "lk_rx_data[54]", "lk_rx_data[55]",
  "lk_rx_data[56]", "lk_rx_data[57]", "lk_rx_data[58]", "lk_rx_data[59]", "lk_rx_data[60]", "lk_rx_data[61]", "lk_rx_data[62]", "lk_rx_data[63]",
  "lk_rx_data[64]", "lk_rx_data[65]", "lk_rx_data[66]", "lk_rx_data[67]", "lk_rx_data[68]", "lk_rx_data[69]", "lk_rx_data[70]", "lk_rx_data[71]",
  "lk_rx_data[72]", "lk_rx_data[73]", "lk_rx_data[74]", "lk_rx_data[75]", "lk_rx_data[76]", "lk_rx_data[77]", "lk_rx_data[78]", "lk_rx_data[79]",
  "lk_rx_data[80]", "lk_rx_data[81]", "lk_rx_data[82]", "lk_rx_data[83]", "lk_rx_data[84]", "lk_rx_data[85]", "lk_rx_data[86]", "lk_rx_data[87]",
  "lk_rx_data[88]", "lk_rx_data[89]", "lk_rx_data[90]", "lk_rx_data[91]", "lk_rx_data[92]", "lk_rx_data[93]", "lk_rx_data[94]", "lk_rx_data[95]",
  "lk_rx_data[96]", "lk_rx_data[97]", "lk_rx_data[98]", "lk_rx_data[99]", "lk_rx_data[100]", "lk_rx_data[101]", "lk_rx_data[102]", "lk_rx_data[103]",
  "lk_rx_data[104]", "lk_rx_data[105]", "lk_rx_data[106]", "lk_rx_data[107]", "lk_rx_data[108]", "lk_rx_data[109]", "lk_rx_data[110]", "lk_rx_data[111]",
  "lk_rx_data[112]", "lk_rx_data[113]", "lk_rx_data[114]", "lk_rx_data[115]", "lk_rx_data[116]", "lk_rx_data[117]", "lk_rx_data[118]", "lk_rx_data[119]",
  "lk_rx_data[120]", "lk_rx_data[121]", "lk_rx_data[122]", "lk_rx_data[123]", "lk_rx_data[124]", "lk_rx_data[125]", "lk_rx_data[126]", "lk_rx_data[127]",
  "lk_rx_data[128]", "lk_rx_data[129]", "lk_rx_data[130]", "lk_rx_data[131]", "lk_rx_data[132]", "lk_rx_data[133]", "lk_rx_data[134]", "lk_rx_data[135]",
  "lk_rx_data[136]", "lk_rx_data[137]", "lk_rx_data[138]", "lk_rx_data[139]", "lk_rx_data[140]", "lk_rx_data[141]", "lk_rx_data[142]", "lk_rx_data[143]",
  "lk_rx_data[144]", "lk_rx_data[145]", "lk_rx_data[146]", "lk_rx_data[147]", "lk_rx_data[148]", "lk_rx_data[149]", "lk_rx_data[150]", "lk_rx_data[151]",
  "lk_rx_data[152]", "lk_rx_data[153]", "lk_rx_data[154]", "lk_rx_data[155]", "lk_rx_data[156]", "lk_rx_data[157]", "lk_rx_data[158]", "lk_rx_data[159]",
  "lk_rx_data[160]", "lk_rx_data[161]", "lk_rx_data[162]", "lk_rx_data[163]", "lk_rx_data[164]", "lk_rx_data[165]", "lk_rx_data[166]", "lk_rx_data[167]",
  "lk_rx_data[168]", "lk_rx_data[169]", "lk_rx_data[170]", "lk_rx_data[171]", "lk_rx_data[172]", "lk_rx_data[173]", "lk_rx_data[174]", "lk_rx_data[175]",
  "lk_rx_data[176]", "lk_rx_data[177]", "lk_rx_data[178]", "lk_rx_data[179]", "lk_rx_data[180]", "lk_rx_data[181]", "lk_rx_data[182]", "lk_rx_data[183]",
  "lk_rx_data[184]", "lk_rx_data[185]", "lk_rx_data[186]", "lk_rx_data[187]", "lk_rx_data[188]", "lk_rx_data[189]", "lk_rx_data[190]", "lk_rx_data[191]",
  "lk_rx_data[192]", "lk_rx_data[193]", "lk_rx_data[194]", "lk_rx_data[195]", "lk_rx_data[196]", "lk_rx_data[197]", "lk_rx_data[198]", "lk_rx_data[199]",
  "lk_rx_data[200]", "lk_rx_data[201]", "lk_rx_data[202]", "lk_rx_data[203]", "lk_rx_data[204]", "lk_rx_data[205]", "lk_rx_data[206]", "lk_rx_data[207]",
  "lk_rx_data[208]", "lk_rx_data[209]", "lk_rx_data[210]", "lk_rx_data[211]", "lk_rx_data[212]", "lk_rx_data[213]", "lk_rx_data[214]", "lk_rx_data[215]",
  "lk_rx_data[216]", "lk_rx_data[217]", "lk_rx_data[218]", "lk_rx_data[219]", "lk_rx_data[220]", "lk_rx_data[221]", "lk_rx_data[222]", "lk_rx_data[223]",
  "lk_rx_data[224]", "lk_rx_data[225]", "lk_rx_data[226]", "lk_rx_data[227]", "lk_rx_data[228]", "lk_rx_data[229]", "lk_rx_data[230]", "lk_rx_data[231]",
  "lk_rx_data[232]", "lk_rx_data[233]", "lk_rx_data[234]", "lk_rx_data[235]", "lk_rx_data[236]", "lk_rx_data[237]", "lk_rx_data[238]", "lk_rx_data[239]",
  "lk_rx_data[240]", "lk_rx_data[241]", "lk_rx_data[242]", "lk_rx_data[243]", "lk_rx_data[244]", "lk_rx_data[245]", "lk_rx_data[246]", "lk_rx_data[247]",
  "lk_rx_data[248]", "lk_rx_data[249]", "lk_rx_data[250]", "lk_rx_data[251]", "lk_rx_data[252]", "lk_rx_data[253]", "lk_rx_data[254]", "lk_rx_data[255]",
]
reason = "completion data beyond the first DW is not read"

[[allow]]
what = "unread_input"
names = [
  "lk_rx_hdr[0]", "lk_rx_hdr[1]", "lk_rx_hdr[2]", "lk_rx_hdr[3]", "lk_rx_hdr[4]", "lk_rx_hdr[5]", "lk_rx_hdr[6]", "lk_rx_hdr[7]",
  "lk_rx_hdr[8]", "lk_rx_hdr[9]", "lk_rx_hdr[10]", "lk_rx_hdr[11]", "lk_rx_hdr[12]", "lk_rx_hdr[13]", "lk_rx_hdr[14]", "lk_rx_hdr[15]",
  "lk_rx_hdr[16]", "lk_rx_hdr[17]", "lk_rx_hdr[18]", "lk_rx_hdr[20]", "lk_rx_hdr[21]", "lk_rx_hdr[22]", "lk_rx_hdr[30]", "lk_rx_hdr[32]",
  "lk_rx_hdr[33]", "lk_rx_hdr[34]", "lk_rx_hdr[35]", "lk_rx_hdr[36]", "lk_rx_hdr[37]", "lk_rx_hdr[38]", "lk_rx_hdr[39]", "lk_rx_hdr[40]",
  "lk_rx_hdr[41]", "lk_rx_hdr[42]", "lk_rx_hdr[43]", "lk_rx_hdr[44]", "lk_rx_hdr[48]", "lk_rx_hdr[49]", "lk_rx_hdr[50]", "lk_rx_hdr[51]",
  "lk_rx_hdr[52]", "lk_rx_hdr[53]", "lk_rx_hdr[54]", "lk_rx_hdr[55]", "lk_rx_hdr[56]", "lk_rx_hdr[57]", "lk_rx_hdr[58]", "lk_rx_hdr[59]",
  "lk_rx_hdr[60]", "lk_rx_hdr[61]", "lk_rx_hdr[62]", "lk_rx_hdr[63]", "lk_rx_hdr[64]", "lk_rx_hdr[65]", "lk_rx_hdr[66]", "lk_rx_hdr[67]",
  "lk_rx_hdr[68]", "lk_rx_hdr[69]", "lk_rx_hdr[70]", "lk_rx_hdr[71]", "lk_rx_hdr[96]", "lk_rx_hdr[97]", "lk_rx_hdr[98]", "lk_rx_hdr[99]",
  "lk_rx_hdr[100]", "lk_rx_hdr[101]", "lk_rx_hdr[102]", "lk_rx_hdr[103]", "lk_rx_hdr[104]", "lk_rx_hdr[105]", "lk_rx_hdr[106]", "lk_rx_hdr[107]",
  "lk_rx_hdr[108]", "lk_rx_hdr[109]", "lk_rx_hdr[110]", "lk_rx_hdr[111]", "lk_rx_hdr[112]", "lk_rx_hdr[113]", "lk_rx_hdr[114]", "lk_rx_hdr[115]",
  "lk_rx_hdr[116]", "lk_rx_hdr[117]", "lk_rx_hdr[118]", "lk_rx_hdr[119]", "lk_rx_hdr[120]", "lk_rx_hdr[121]", "lk_rx_hdr[122]", "lk_rx_hdr[123]",
  "lk_rx_hdr[124]", "lk_rx_hdr[125]", "lk_rx_hdr[126]", "lk_rx_hdr[127]",
]
reason = "completion header fields that the completion check does not need: length, attributes, byte count, completer ID, lower address and DW3"

# power, fed over the block's supply pins, the M9 straps, as the specification measures the drop
[power]
workload = "test=workload"
