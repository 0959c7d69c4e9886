include = "signoff/sce.limits.toml"
design = "design.json"

[files]
synth = "build/sce/1_synth.v"
odb = "build/sce/7_eco.odb"
gds = "build/sce/7_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc", "constraints/sce_test.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sce_capture.sdc", "constraints/sce_test.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_reg", "u_cdc.acknowledge_reg"]
reason = "four-phase handshake; the request and the acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_data*", "u_cdc.acknowledge_data*", "u_timer.acknowledge_cycles*"]
reason = "held while the request or acknowledge is high, and taken only on the synchronized handshake; the block cycle count travels beside the acknowledge data"

[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func"]
reason = "asynchronous resets into the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "frst_n"]
modes = ["shift", "capture"]
reason = "in test mode the internal resets come straight from the ports, which the tester drives in step with the clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and scan_out is tied low in the RTL"

# PORTS THAT CARRY NO INFORMATION

[[allow]]
what = "constant_output"
names = [
  "out_data[64]", "out_data[65]", "out_data[66]", "out_data[67]",
  "out_data[68]", "out_data[69]", "out_data[70]", "out_data[71]",
  "out_data[72]", "out_data[73]", "out_data[74]", "out_data[75]",
  "out_data[76]", "out_data[77]", "out_data[78]", "out_data[79]",
  "out_data[80]", "out_data[81]", "out_data[82]", "out_data[83]",
  "out_data[84]", "out_data[85]", "out_data[86]", "out_data[87]",
  "out_data[88]", "out_data[89]", "out_data[90]", "out_data[91]",
  "out_data[92]", "out_data[93]", "out_data[94]", "out_data[95]",
  "out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]",
  "out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]",
  "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]",
  "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]",
  "out_data[112]", "out_data[113]", "out_data[114]", "out_data[115]",
  "out_data[116]", "out_data[117]", "out_data[118]", "out_data[119]",
  "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]",
  "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]",
  "halo_w_tx_data[140]", "halo_w_tx_data[141]", "halo_w_tx_data[142]",
  "halo_w_tx_data[143]", "halo_e_tx_data[140]", "halo_e_tx_data[141]",
  "halo_e_tx_data[142]", "halo_e_tx_data[143]", "ahb_hrdata[20]",
  "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[29]", "ahb_hrdata[31]"
]
reason = "out_data above bit 32*COLUMNS-1 and the spare link bits 143:140 are 0 by the interface specification, and the listed ahb_hrdata bits are 0 in every register (identification code and unused register bits)"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
  "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
  "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
  "halo_w_rx_data[140]", "halo_w_rx_data[141]", "halo_w_rx_data[142]",
  "halo_w_rx_data[143]", "halo_e_rx_data[140]", "halo_e_rx_data[141]",
  "halo_e_rx_data[142]", "halo_e_rx_data[143]", "in_data[142]",
  "in_data[143]", "in_data[144]", "in_data[145]", "in_data[146]",
  "in_data[147]", "in_data[148]", "in_data[149]", "in_data[150]",
  "in_data[151]", "in_data[152]", "in_data[153]", "in_data[154]",
  "in_data[155]", "in_data[156]", "in_data[157]", "in_data[158]",
  "in_data[159]", "in_data[160]", "in_data[161]", "in_data[162]",
  "in_data[163]", "in_data[164]", "in_data[165]", "in_data[166]",
  "in_data[167]", "in_data[168]", "in_data[169]", "in_data[170]",
  "in_data[171]", "in_data[172]", "in_data[173]", "in_data[174]",
  "in_data[175]", "in_data[176]", "in_data[177]", "in_data[178]",
  "in_data[179]", "in_data[180]", "in_data[181]", "in_data[182]",
  "in_data[183]", "in_data[184]", "in_data[185]", "in_data[186]",
  "in_data[187]", "in_data[188]", "in_data[189]", "in_data[190]",
  "in_data[191]", "in_data[192]", "in_data[193]", "in_data[194]",
  "in_data[195]", "in_data[196]", "in_data[197]", "in_data[198]",
  "in_data[199]", "in_data[200]", "in_data[201]", "in_data[202]",
  "in_data[203]", "in_data[204]", "in_data[205]", "in_data[206]",
  "in_data[207]", "in_data[208]", "in_data[209]", "in_data[210]",
  "in_data[211]", "in_data[212]", "in_data[213]", "in_data[214]",
  "in_data[215]", "in_data[216]", "in_data[217]", "in_data[218]",
  "in_data[219]", "in_data[220]", "in_data[221]", "in_data[222]",
  "in_data[223]", "in_data[224]", "in_data[225]", "in_data[226]",
  "in_data[227]", "in_data[228]", "in_data[229]", "in_data[230]",
  "in_data[231]", "in_data[232]", "in_data[233]", "in_data[234]",
  "in_data[235]", "in_data[236]", "in_data[237]", "in_data[238]",
  "in_data[239]", "in_data[240]", "in_data[241]", "in_data[242]",
  "in_data[243]", "in_data[244]", "in_data[245]", "in_data[246]",
  "in_data[247]", "in_data[248]", "in_data[249]", "in_data[250]",
  "in_data[251]"
]
reason = "word-aligned 32-bit AHB-Lite access only, so haddr[1:0] and hsize are not decoded and htrans[0] does not tell NONSEQ from SEQ; the widest register takes hwdata[3:0]; link bits 143:140 and input word bits 251:142 are spare by the interface specification"
