include = "signoff/ovc.limits.toml"
design = "design.json"
patience = 4
# clk_axi is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/ovc/synth.v"
def = "build/ovc/final.def"
gds = "build/ovc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ovc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ovc_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ovc_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func", "mbist"]
reason = "each reset pin is sampled by a two-flop synchronizer of its own clock"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
