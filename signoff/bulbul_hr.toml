include = "signoff/bulbul_hr.limits.toml"
design = "design.json"

[files]
synth = "build/bulbul_hr/synth/bulbul_hr.v"
def = "build/bulbul_hr/place/bulbul_hr.def"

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
reason = "scan_mode bypasses the reset synchronizer in shift, so the pin reaches the registers directly"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "asynchronous pin, released through the pixel-domain reset synchronizer"

# each domain's reset into the other
[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
modes = ["func"]
reason = "resets the pixel side of both handshakes through a reset synchronizer on clk_pix"

[[crossing]]
scheme = "reset"
from = ["u_cfg_sync.u_pix_reset_sync.*"]
modes = ["func"]
reason = "the synchronized pixel reset resets the fabric side of both handshakes through a reset synchronizer on clk_fab"

# snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request"]
reason = "level request of the four-phase snapshot handshake, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_acknowledge"]
reason = "level acknowledge of the snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold*"]
reason = "the hold register is frozen while the request is high and taken only after the synchronized request"

# counter return handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.counter_request"]
reason = "level request of the counter return handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.counter_acknowledge"]
reason = "level acknowledge of the counter return handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.counter_hold*"]
reason = "the counter copy is held while the request is high and taken only after the synchronized request"

# status
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.pix_in_reset"]
reason = "PIX_IN_RESET, a level that follows the pixel-domain reset"

[[allow]]
what = "unread_input"
names = ["mv_data[36]", "mv_data[37]", "mv_data[38]", "mv_data[39]"]
reason = "reserved bits of the vector word, which the specification ignores"
