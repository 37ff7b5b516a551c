# The layout is written with the kit's own LEFs, whose via rules and TopMetal1 pitch differ from the copy that
# sign-off takes by default, and a DEF only reads back against the LEFs that wrote it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/bulbul_hr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bulbul_hr_shift.sdc"]

# fabric reset, released on clk_fab
[[timing.port]]
name = ["rst_fab_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

# scan ports, idle in func
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every port under the tester in shift
[[timing.port]]
name = ["rst_pix_n", "rst_fab_n", "mv_*", "ip_*", "rf_*", "px_*", "ahb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement, and scan_out is tied low in the RTL"

# pixel reset
[[crossing]]
scheme = "other"
from = ["rst_pix_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer in shift, so the pin reaches the pixel registers directly"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "asynchronous pin, released through the pixel-domain reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_pix_reset.stage_2"]
modes = ["func"]
reason = "the synchronized pixel reset sets PIX_IN_RESET at once through a reset synchronizer on clk_fab, so that a pixel reset shorter than a fabric cycle is not missed"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.u_pixel_reset_sync.stage_2"]
modes = ["func"]
reason = "the fabric's view of the pixel reset returns to the pixel side, which arms its handshakes only after it"

# fabric reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_fab_n"]
to = ["u_cfg_sync.u_fabric_reset_sync.stage_1"]
modes = ["func"]
reason = "the fabric reset level, which clears the pixel side of both handshakes"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
modes = ["func"]
reason = "released synchronously to clk_fab by the system, so recovery and removal of every fabric register are timed against clk_fab"

# snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge"]
modes = ["func"]
reason = "level request and acknowledge of the four-phase snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold"]
modes = ["func"]
reason = "the hold register stands still while the request is high and is taken only at a sof after the synchronized request"

# counter return handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.counter_request", "u_cfg_sync.counter_acknowledge"]
modes = ["func"]
reason = "level request and acknowledge of the counter return handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.return_value"]
modes = ["func"]
reason = "the returned counters stand still while the acknowledge is high and are taken only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["mv_data[36]", "mv_data[37]", "mv_data[38]", "mv_data[39]"]
reason = "reserved bits of the vector word, which the specification ignores"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "a transfer is taken on ahb_trans[1] alone, since the slave treats SEQ and NONSEQ alike"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no register has a field above bit 11, and unused bits ignore writes"
