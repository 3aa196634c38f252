include = "signoff/rtm_lane.limits.toml"
design = "designs/rtm_lane.json"

[files]
synth = "build/rtm_lane/1_synth.v"
odb = "build/rtm_lane/6_final.odb"
gds = "build/rtm_lane/6_final.gds"

[[mode]]
name = "f200"
sdc = ["constraints/rtm_lane.sdc"]

[[mode]]
name = "f100"
sdc = ["constraints/rtm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtm_lane.sdc"]

# drivers and loads at every port, and the shift budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.3

# In shift the core side's outputs count 50 ps of the top's delay as their minimum (see the SDC), and the
# scan outputs none.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.05, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["f200", "f100"]
output_ns = [0.0, 0.1]

# lane budgets, shared with the top as the floorplan gives them
[[timing.port]]
name = "desc_*"
modes = ["f200"]
input_ns = [0.04, 0.43]

[[timing.port]]
name = "desc_*"
modes = ["f100"]
input_ns = [0.04, 0.65]

[[timing.port]]
name = "tbl_*"
modes = ["f200", "f100"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

[[timing.port]]
name = "rec_*"
modes = ["f200", "f100"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

[[timing.port]]
name = "hist_*"
modes = ["f200", "f100"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

[[timing.port]]
name = "lreg_*"
modes = ["f200", "f100"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[allow]]
what = "constant_output"
names = ["rec_data[243]", "rec_data[244]", "rec_data[245]", "rec_data[246]", "rec_data[247]", "rec_data[248]",
         "rec_data[249]", "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[254]",
         "rec_data[255]"]
reason = "record bits 255 to 243 are 0 in every record format of the interface specification"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[retimed]]
registers = ["hashed_valid", "u_fifo_*.g_ptr_sync*.d", "u_table_pipe.r2_source", "u_table_pipe.u2_plan[13]",
             "u_table_pipe.u2_plan[15]", "u_table_pipe.u2_plan[26]", "u_table_pipe.u2_plan[28]",
             "u_parser_*.mid_pair_2[38]", "u_parser_*.mid_pair_2[46]", "u_parser_*.mid_pair_2[54]",
             "u_parser_*.mid_pair_2[55]", "u_parser_*.mid_pair_2[60]", "u_parser_*.mid_pair_2[62]",
             "u_parser_*.mid_pair_2[63]", "u_parser_*.mid_pair_4[18]", "u_parser_*.mid_pair_4[22]",
             "u_parser_*.mid_pair_4[26]", "u_parser_*.mid_pair_4[27]"]
reason = """synthesis merges registers of equal next state (the source select's four copies, each pointer's top \
Gray and binary bits) and removes constant bits, and the check names the RTL's Gray pointer registers by the \
synchronizer inputs that they drive, so none of these has a partner of its name in the final netlist"""

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "lclk_rst_n"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.wr_gray", "u_fifo_*.wr_bin[4]", "u_fifo_*.rd_gray", "u_fifo_*.rd_bin[4]"]
reason = "descriptor FIFO pointers in Gray code; synthesis shares the top bit with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_sel", "u_clk_mux.en_f", "u_clk_mux.en_s", "u_regs.capture_go"]
reason = "lane clock select, the glitch-free mux enables and the capture enable, all levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_lclk_counters.req_toggle", "u_lclk_counters.ack_toggle"]
reason = "toggle handshake of the lane-clock counter reads"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_*.g_row*.stored"]
reason = "FIFO words, read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lclk_counters.sel_held", "u_lclk_counters.held"]
reason = "counter select and captured count, held across the toggle handshake"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "tied at the top level"

