# An included file cannot be overridden and [files] differs, so the settings of ovc.toml are copied here and must be
# kept in step with it.
include = "signoff/ovc.limits.toml"
# A variant of ovc, so that the rows of signoff/pending for ovc cover it too
name = "ovc-eco"
design = "design.json"
patience = 4
# clk_axi is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# The netlist of this RTL, and the metal-only change of the release-1.2 base built from its own commit
[files]
synth = "build/ovc/synth.v"
def = "build/ovc_eco/final.def"
gds = "build/ovc_eco/final.gds"

# Metal-only: only wires and vias may differ from the base
[frozen]
start = "build/base/build/ovc/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO on the routed base of release 1.2, with spare cells placed in it"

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

[[mode]]
name = "capture"
sdc = ["constraints/ovc_capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The kit's views, as the layout reads them: the flow platform's copy limits every output to 6.4e-14 pF, which no load meets
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SUPPLY TAPS
# Each rail is fed at the centres of its six TopMetal2 taps, three on the south and three on the north edge, as the
# power grid places them on the 3,064.32 x 1,916.46 um core
[power]
sources.VDD = [["TopMetal2", 500.33, 20.67], ["TopMetal2", 1521.76, 20.67], ["TopMetal2", 2543.19, 20.67],
               ["TopMetal2", 500.33, 1910.97], ["TopMetal2", 1521.76, 1910.97], ["TopMetal2", 2543.19, 1910.97]]
sources.VSS = [["TopMetal2", 540.33, 38.17], ["TopMetal2", 1561.76, 38.17], ["TopMetal2", 2583.19, 38.17],
               ["TopMetal2", 540.33, 1893.47], ["TopMetal2", 1561.76, 1893.47], ["TopMetal2", 2583.19, 1893.47]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func", "mbist"]
reason = "each reset pin is sampled by a two-flop synchronizer of its own clock"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is ignored, as the interface's register map states"

[[allow]]
what = "unread_input"
names = ["fig_data[118]", "fig_data[119]", "fig_data[120]", "fig_data[121]", "fig_data[122]", "fig_data[123]", "fig_data[124]", "fig_data[125]", "fig_data[126]", "fig_data[127]"]
reason = "bits 127:118 of the figure word are reserved and ignored, as the specification's figure word table states"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
