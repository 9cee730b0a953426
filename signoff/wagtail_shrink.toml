# Wagtail-PIC shrunk revision: the same limits and netlist on the lower outline
include = "signoff/wagtail.limits.toml"
design = "design.json"
patience = 2

# The build folders of this revision and of the base, whose netlist it takes
[vars]
build = "build/wagtail_shrink"
base = "build/wagtail"

[files]
synth = "$base/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The neighbour to the north takes 120.96 um of the base's height, so the die is 2,105.76 x 1,285.20 um.
[[goal]]
figure = "die_area_um2"
max = 2706324

# Between the revisions only the ports and the pins hold. The dp_ pins move
# down with the north edge in the same order, so they keep their edge and
# order but not their shapes. The supply straps get shorter too, but the pin
# comparison reads signal pins only, and an except name that matches no
# change fails, so VDD and VSS are not listed. Placement, tree, scan chains
# and routing are redone, so netlist, logic, placement and clock tree are not
# compared.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order"]
except = ["dp_*"]
reason = "the dp_ pins follow the north edge 120.96 um down, in the base's order and x"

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

# Scan ports in functional mode
# The specification budgets the scan ports only in shift. The flow's SDC gives
# them the east edge's budget on clk in func, so that none is unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Netlist structure
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "interface.rst, Registers: every access gets an OKAY response"

[[allow]]
what = "constant_output"
names = ["axi_rdata[27]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "interface.rst, Registers: no register has these bits set, since only ID reaches above bit 23 and its 0x5750 has them at 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "interface.rst, Registers: bits 1:0 of an address are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "interface.rst, Registers: the only writable bits are SETTINGS 0, 11:8 and 23:16 and COUNTER_CLEAR 3:0, so these data bits and the top byte's strobe select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "plan.rst, Scan: a lockup latch (sg13g2_dllrq_1, open while its clock is low) holds the scan data for half a cycle where a chain passes from one clock-gate branch to the next; they are transparent only in shift and pass no functional data"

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

# Hand-off views, copied from the release run's build into views/ by make views-commit
[[rebuilt]]
committed = "views/wagtail_shrink/wagtail_shrink.lef"
built = "$build/views/wagtail_shrink.lef"

[[rebuilt]]
committed = "views/wagtail_shrink/wagtail_shrink_slow.lib"
built = "$build/views/wagtail_shrink_slow.lib"

[[rebuilt]]
committed = "views/wagtail_shrink/wagtail_shrink_typ.lib"
built = "$build/views/wagtail_shrink_typ.lib"

[[rebuilt]]
committed = "views/wagtail_shrink/wagtail_shrink_fast.lib"
built = "$build/views/wagtail_shrink_fast.lib"
