include = "signoff/sheriff_rtm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sheriff_rtm/1_synth.v"
odb = "build/sheriff_rtm/6_final.odb"
gds = "build/sheriff_rtm/6_final.gds"

[[mode]]
name = "f200"
sdc = ["constraints/sheriff_rtm.sdc"]

[[mode]]
name = "f100"
sdc = ["constraints/sheriff_rtm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sheriff_rtm.sdc"]

# drivers and loads at every port, and the shift budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["f200", "f100"]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "rtm_lane"
lef = "build/rtm_lane/rtm_lane.lef"
gds = "build/rtm_lane/6_final.gds"
lib = { slow = "build/rtm_lane/rtm_lane_slow.lib", typical = "build/rtm_lane/rtm_lane_typical.lib", fast = "build/rtm_lane/rtm_lane_fast.lib" }

[[allow]]
what = "constant_output"
names = ["exp_tdata[243]", "exp_tdata[244]", "exp_tdata[245]", "exp_tdata[246]", "exp_tdata[247]", "exp_tdata[248]",
         "exp_tdata[249]", "exp_tdata[250]", "exp_tdata[251]", "exp_tdata[252]", "exp_tdata[253]", "exp_tdata[254]",
         "exp_tdata[255]"]
reason = "record bits 255 to 243 are 0 in every record format of the interface specification"

[[allow]]
what = "constant_output"
names = ["exp_tlast"]
reason = "each beat of the export stream carries one whole record, so TLAST is 1 on every beat"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "lclk_rst_n"]
to = ["g_lane*.u_lane"]
reason = "each lane synchronizes its own resets, a reset crossing that the lane's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "rclk_rst_n"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.core_busy", "u_reg_port.core_done"]
reason = "four-phase request level into the core clock, busy and done back into RCLK"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.host_we", "u_reg_port.host_addr", "u_reg_port.host_wdata", "u_reg_port.u_engine.rdata"]
reason = "request and answer words, held while the request level and done pass their synchronizers"
