include = "signoff/scupper_fcb.limits.toml"
design = "designs/scupper_fcb.json"
# the top holds eight partitions and 2.5 million fillers
patience = 3

[files]
synth = "build/scupper_fcb/1_synth.v"
odb = "build/scupper_fcb/6_final.odb"
gds = "build/scupper_fcb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scupper_fcb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scupper_fcb.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

# the hardened port partition, eight copies
[[macro]]
name = "fcb_port"
lef = "build/fcb_port/views/fcb_port.lef"
gds = "build/fcb_port/6_final.gds"
lib = { slow = "build/fcb_port/views/fcb_port_func_ss.lib", fast = "build/fcb_port/views/fcb_port_func_ff.lib", typical = "build/fcb_port/views/fcb_port_func_tt.lib" }

# MAC and stream pins in shift mode, where scan_clk alone is defined: 30% of its period
[[timing.port]]
name = ["mac*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["s_axis*", "m_axis*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the scan flops, the top's own chains and the test_mode gates of their outputs come with the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the top's chains at placement"

[[crossing]]
scheme = "static"
from = ["u_port*.cfg_rdata[27]", "u_port*.cfg_rdata[28]", "u_port*.cfg_rdata[29]", "u_port*.cfg_rdata[30]", "u_port*.cfg_rdata[31]",
  "u_port*.rxd_data[43]", "u_port*.rxd_data[44]", "u_port*.rxd_data[59]", "u_port*.rxd_data[63]"]
reason = "constant zero at every port partition: bits 31:27 of every register read, and the descriptor bits that are zero in every descriptor (the top bits of its kind and status, and reserved bits); synthesis ties them inside fcb_port, whose timing view gives them no arc. The other constant outputs, rxd_data[4:0], start no crossing at the top (the crossings check of the rebuilt top found none)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the top's three-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axis0_tkeep[0]", "s_axis0_tkeep[1]", "s_axis0_tkeep[2]", "s_axis0_tkeep[3]", "s_axis0_tkeep[4]", "s_axis0_tkeep[5]", "s_axis0_tkeep[6]", "s_axis0_tkeep[7]", "s_axis0_tkeep[8]", "s_axis0_tkeep[9]", "s_axis0_tkeep[10]", "s_axis0_tkeep[11]", "s_axis0_tkeep[12]", "s_axis0_tkeep[13]", "s_axis0_tkeep[14]", "s_axis0_tkeep[15]", "s_axis0_tkeep[16]", "s_axis0_tkeep[17]", "s_axis0_tkeep[18]", "s_axis0_tkeep[19]", "s_axis0_tkeep[20]", "s_axis0_tkeep[21]", "s_axis0_tkeep[22]", "s_axis0_tkeep[23]", "s_axis0_tkeep[24]", "s_axis0_tkeep[25]", "s_axis0_tkeep[26]", "s_axis0_tkeep[27]", "s_axis0_tkeep[28]", "s_axis0_tkeep[29]", "s_axis0_tkeep[30]", "s_axis0_tkeep[31]", "s_axis1_tkeep[0]", "s_axis1_tkeep[1]", "s_axis1_tkeep[2]", "s_axis1_tkeep[3]", "s_axis1_tkeep[4]", "s_axis1_tkeep[5]", "s_axis1_tkeep[6]", "s_axis1_tkeep[7]", "s_axis1_tkeep[8]", "s_axis1_tkeep[9]", "s_axis1_tkeep[10]", "s_axis1_tkeep[11]", "s_axis1_tkeep[12]", "s_axis1_tkeep[13]", "s_axis1_tkeep[14]", "s_axis1_tkeep[15]", "s_axis1_tkeep[16]", "s_axis1_tkeep[17]", "s_axis1_tkeep[18]", "s_axis1_tkeep[19]", "s_axis1_tkeep[20]", "s_axis1_tkeep[21]", "s_axis1_tkeep[22]", "s_axis1_tkeep[23]", "s_axis1_tkeep[24]", "s_axis1_tkeep[25]", "s_axis1_tkeep[26]", "s_axis1_tkeep[27]", "s_axis1_tkeep[28]", "s_axis1_tkeep[29]", "s_axis1_tkeep[30]", "s_axis1_tkeep[31]"]
reason = "an inbound packet's header beat gives its length, which places the payload; the inbound byte enables repeat it and are not read"
