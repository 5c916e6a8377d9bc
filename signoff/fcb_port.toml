include = "signoff/fcb_port.limits.toml"
design = "designs/fcb_port.json"

[files]
synth = "build/fcb_port/1_synth.v"
odb = "build/fcb_port/6_final.odb"
gds = "build/fcb_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcb_port.shift.sdc"]

# the SRAMs that the top's bench instantiates around this partition
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

# MAC pins: the top's budget plus 60 ps of top-level wire between the pad pin and this pin
[[timing.port]]
name = ["mac_rx_*", "mac_tx_ready"]
modes = ["func"]
input_ns = [0.0, 0.91]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mac_tx_data*", "mac_tx_ctl*", "mac_tx_valid"]
modes = ["func"]
output_ns = [0.0, 0.86]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# core-side pins: 35% of the period inside the partition, 65% at the top
[[timing.port]]
name = ["rxb_*", "rxd_*", "txb_*", "txd_*", "tx_reset", "ctx_*", "tag_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.8125]
output_ns = [0.0, 0.8125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every functional pin in shift mode, where scan_clk alone is defined: 30% of its period
[[timing.port]]
name = ["mac_*", "rxb_*", "rxd_*", "txb_*", "txd_*", "tx_reset", "ctx_*", "tag_*", "cfg_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan pins: 40% of the scan_clk period outside the partition, since the top's own 30%
# leaves out the wire across the top to this partition
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test inputs
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the scan flops, their chains and the test_mode gates of the chain outputs come with the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches the chains at placement"

# clock-domain crossings, all inside the two FIFOs and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.overflow_toggle", "u_rx_fifo.u_fifo.rd_ack", "u_rx_fifo.u_fifo.rd_gray", "u_rx_fifo.u_fifo.rd_request", "u_rx_fifo.u_fifo.u_wr_ack_sync.d", "u_rx_fifo.u_fifo.u_wr_gray_sync.d", "u_rx_fifo.u_fifo.u_wr_request_sync.d", "u_tx_fifo.u_fifo.rd_ack", "u_tx_fifo.u_fifo.rd_gray", "u_tx_fifo.u_fifo.rd_request", "u_tx_fifo.u_fifo.u_wr_ack_sync.d", "u_tx_fifo.u_fifo.u_wr_gray_sync.d", "u_tx_fifo.u_fifo.u_wr_request_sync.d"]
reason = "Gray pointers, the request and acknowledge of the FIFO clear and the overflow toggle, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fc_rx_rst_n", "fc_tx_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the three-stage synchronizer of its domain"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.u_fifo.storage"]
to = ["u_rx_decode.word_ctl", "u_rx_decode.word_data"]
reason = "receive FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.u_fifo.storage"]
to = ["mac_tx_ctl", "mac_tx_data"]
reason = "transmit FIFO words, read only once the synchronized write pointer shows them written"

# descriptor and register bits that the interface fixes at 0, and fields that the partition does not use
[[allow]]
what = "constant_output"
names = ["rxd_data[0]", "rxd_data[1]", "rxd_data[2]", "rxd_data[3]", "rxd_data[4]", "rxd_data[43]", "rxd_data[44]", "rxd_data[59]", "rxd_data[63]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "rxd_data[4:0] are 0 by the descriptor format, payload bytes are whole words, kind and status stop at 4, and the login registers are 27 bits wide"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "tag_rdata[0]", "tag_rdata[1]", "tag_rdata[2]", "tag_rdata[3]", "tag_rdata[4]", "tag_rdata[5]", "tag_rdata[6]", "tag_rdata[7]", "tag_rdata[8]", "tag_rdata[9]", "tag_rdata[10]", "tag_rdata[11]", "tag_rdata[12]", "tag_rdata[13]", "tag_rdata[14]", "tag_rdata[15]", "tag_rdata[37]", "txd_data[44]", "txd_data[45]", "txd_data[46]", "txd_data[47]", "txd_data[48]", "txd_data[49]", "txd_data[50]"]
reason = "the login registers take 27 bits; the tag entry's queue and dir serve the top's lookups, not the port's search; transmit descriptor bits 50 to 44 are 0 by its format"
