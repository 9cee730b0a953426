# Wagtail-PIC, the implementation's part of the sign-off configuration
include = "signoff/wagtail.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/wagtail/1_synth.v"
odb = "build/wagtail/6_final.odb"
gds = "build/wagtail/6_final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's corners; each SRAM's fast view (-55 C) is taken by its role beside the cells' -40 C one.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps in scan flops and the chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "both reset pins are asynchronous, and each passes a two-stage reset_sync on clk before it reaches any clear pin"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so the tester drives the clear pins straight from the reset pins and holds them steady while it shifts"
