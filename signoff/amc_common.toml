include = "signoff/amc.limits.toml"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/amc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement; functional mode holds both test inputs low"

# PORTS OUTSIDE THEIR LOCKED MODE
# The locked limits give each port group its budget in one mode; the other mode holds it to half its period.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 10

# CLOCK AND RESET INPUTS
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"

# In shift the synchronizer bypass makes each reset shift data of its own domain, with the scan ports' budget.
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_pct = [0, 50]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray_core", "u_ingress.read_bin[4]", "u_ingress.read_live"]
reason = "Gray-coded FIFO pointers and the read side's release flag, each into a two-flop synchronizer; the top bit of the read pointer's Gray code equals the binary top bit, and synthesis merged the two"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "eq_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs and reach only the reset synchronizers of each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.slot[*].word"]
reason = "a FIFO word is written before its pointer value leaves the write-pointer synchronizer, and is held while the read side reads it"
