[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into ten chains after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = [
  "rq_data[8]", "rq_data[9]", "rq_data[10]", "rq_data[11]", "rq_data[12]", "rq_data[13]", "rq_data[14]", "rq_data[15]",
  "rq_data[16]", "rq_data[17]", "rq_data[18]", "rq_data[19]", "rq_data[20]", "rq_data[21]",
  "rq_data[22]", "rq_data[23]", "rq_data[24]", "rq_data[25]", "rq_data[26]", "rq_data[27]",
  "rq_data[28]", "rq_data[29]", "rq_data[31]", "rq_data[32]", "rq_data[33]", "rq_data[34]",
  "rq_data[35]", "rq_data[47]", "rq_data[48]", "rq_data[49]", "rq_data[50]", "rq_data[51]",
  "rq_data[52]", "rq_data[53]", "rq_data[54]", "rq_data[55]", "rq_data[56]", "rq_data[57]",
  "rq_data[58]", "rq_data[59]", "rq_data[60]", "rq_data[61]", "rq_data[62]", "rq_data[63]",
  "rq_data[96]", "rq_data[97]", "rq_data[144]", "rq_data[145]", "rq_data[146]", "rq_data[147]",
  "rq_data[148]", "rq_data[149]", "rq_data[150]", "rq_data[151]", "rq_data[152]", "rq_data[153]",
  "rq_data[154]", "rq_data[155]", "rq_data[156]", "rq_data[157]", "rq_data[158]", "rq_data[159]",
  "rq_data[160]", "rq_data[161]", "rq_data[162]", "rq_data[163]", "rq_data[164]", "rq_data[165]",
  "rq_data[166]", "rq_data[167]", "rq_data[168]", "rq_data[169]", "rq_data[170]", "rq_data[171]",
  "rq_data[172]", "rq_data[173]", "rq_data[174]", "rq_data[175]", "rq_data[176]", "rq_data[177]",
  "rq_data[178]", "rq_data[179]", "rq_data[180]", "rq_data[181]", "rq_data[182]", "rq_data[183]",
  "rq_data[184]", "rq_data[185]", "rq_data[186]", "rq_data[187]", "rq_data[188]", "rq_data[189]",
  "rq_data[190]", "rq_data[191]", "rq_data[192]", "rq_data[193]", "rq_data[194]", "rq_data[195]",
  "rq_data[196]", "rq_data[197]", "rq_data[198]", "rq_data[199]", "rq_data[200]", "rq_data[201]",
  "rq_data[202]", "rq_data[203]", "rq_data[204]", "rq_data[205]", "rq_data[206]", "rq_data[207]",
  "rq_data[208]", "rq_data[209]", "rq_data[210]", "rq_data[211]", "rq_data[212]", "rq_data[213]",
  "rq_data[214]", "rq_data[215]", "rq_data[216]", "rq_data[217]", "rq_data[218]", "rq_data[219]",
  "rq_data[220]", "rq_data[221]", "rq_data[222]", "rq_data[223]", "rq_data[224]", "rq_data[225]",
  "rq_data[226]", "rq_data[227]", "rq_data[228]", "rq_data[229]", "rq_data[230]", "rq_data[231]",
  "rq_data[232]", "rq_data[233]", "rq_data[234]", "rq_data[235]", "rq_data[236]", "rq_data[237]",
  "rq_data[238]", "rq_data[239]", "rq_data[240]", "rq_data[241]", "rq_data[242]", "rq_data[243]",
  "rq_data[244]", "rq_data[245]", "rq_data[246]", "rq_data[247]", "rq_data[248]", "rq_data[249]",
  "rq_data[250]", "rq_data[251]", "rq_data[252]", "rq_data[253]", "rq_data[254]", "rq_data[255]"
]
reason = "fixed request fields (length bits 9:8, since no request exceeds 128 DW, reserved bits and Type of DW 0; first byte enables, tag bit 7 and requester ID of DW 1; address bits 1:0 of DW 3), the upper half of the head write-back payload and DWs 5 to 7, which no request uses"

[[allow]]
what = "unread_input"
names = ["db_data[6]", "db_data[7]", "db_data[8]", "db_data[9]", "db_data[10]", "db_data[11]", "db_data[12]", "db_data[13]", "db_data[14]", "db_data[15]", "reg_addr[0]", "reg_addr[1]"]
reason = "the doorbell's reserved bits 15:6 and the byte address bits 1:0 of the register port are ignored"

# ports of the functional mode that the specification gives no budget: clocks, resets and scan
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ilk_n", "rst_cfg_n"]
reason = "asynchronous assertion, release through each domain's rdma_reset_sync"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "0 in functional mode and 1 in shift mode; it changes only while the test clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "output FIFO Gray pointers, one code step per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_flushed", "u_out_fifo.read_flushed", "reset_fifo", "u_ilk_reset_sync.released"]
reason = "each FIFO side's reset and flush seen by the other side; the core side's reset is the output FIFO's registered copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_ilk_out.xon_pins"]
reason = "XON vector sampled in clk_ilk, one bit per channel, each bit independent"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cfg_req", "u_regs.core_ack"]
reason = "four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cfg_we", "u_reg_port.cfg_addr", "u_reg_port.cfg_wdata"]
reason = "request fields held stable while cfg_req is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held stable while core_ack is high"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.g_sideband*.entry"]
reason = "FIFO sideband words, read only behind the synchronized write pointer"
