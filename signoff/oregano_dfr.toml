include = "signoff/oregano_dfr.limits.toml"
design = "design.json"

[files]
synth = "build/oregano_dfr/1_synth.v"
odb = "build/oregano_dfr/6_final.odb"
gds = "build/oregano_dfr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, 40% of their clock's period as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# run-time copies of the kit's abstracts, with an antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# The SRAMs' view limits the slew at their address and write-mask pins to 40 ps, which no cell
# meets at the slow corner over the wires that reach a macro. These pins are held to the SDC's
# 0.75 ns instead, as every other input is.
[[timing.macro_pin]]
name = ["u_table_mgr.g_bank*.u_macro/addr0*", "u_table_mgr.g_bank*.u_macro/addr1*", "u_table_mgr.g_bank*.u_macro/wmask0*",
  "u_slot_buffer.u_slot_mem*.u_macro/addr0*", "u_slot_buffer.u_slot_mem*.u_macro/addr1*", "u_slot_buffer.u_slot_mem*.u_macro/wmask0*"]
reason = "the SRAM view's 40 ps input slew limit at addr0, addr1 and wmask0 is met by no driver at ss; the SDC's 0.75 ns applies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["hs_req", "hs_ack", "hs_core_reset"]
reason = "four-phase ring handshake, request into the core and acknowledge back, and the node's view of a core reset into the core, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["hs_write", "hs_addr", "hs_wdata"]
reason = "held request data, loaded by the node only while request and acknowledge are both low"

[[crossing]]
scheme = "qualified"
from = ["hs_rdata", "hs_err"]
reason = "held answer, loaded by the core only while the request is high and the acknowledge low, in the cycle before the acknowledge rises, and stable until the node has taken it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ring_node.core_reset_flag"]
modes = ["func"]
reason = "core_rst_n sets this ctl_clk flag asynchronously so that the ring node sees a core reset shorter than a ctl_clk period; the flag clears at the next ctl_clk edge and is read only through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay inactive during shift"

# feed points at both ends of every met5 strap, copied from the floorplan's reports/power_sources.toml
[power]
sources.VPWR = [["met5", 1.00, 2092.02], ["met5", 3392.42, 2092.02], ["met5", 1.00, 2037.62], ["met5", 3392.42, 2037.62], ["met5", 1.00, 1983.22], ["met5", 3392.42, 1983.22], ["met5", 1.00, 1928.82], ["met5", 3392.42, 1928.82], ["met5", 1.00, 1874.42], ["met5", 3392.42, 1874.42], ["met5", 1.00, 1820.02], ["met5", 3392.42, 1820.02], ["met5", 1.00, 1765.62], ["met5", 3392.42, 1765.62], ["met5", 1.00, 1711.22], ["met5", 3392.42, 1711.22], ["met5", 1.00, 1656.82], ["met5", 3392.42, 1656.82], ["met5", 1.00, 1602.42], ["met5", 3392.42, 1602.42], ["met5", 1.00, 1548.02], ["met5", 3392.42, 1548.02], ["met5", 1.00, 1493.62], ["met5", 3392.42, 1493.62], ["met5", 1.00, 1439.22], ["met5", 3392.42, 1439.22], ["met5", 1.00, 1384.82], ["met5", 3392.42, 1384.82], ["met5", 1.00, 1330.42], ["met5", 3392.42, 1330.42], ["met5", 1.00, 1276.02], ["met5", 3392.42, 1276.02], ["met5", 1.00, 1221.62], ["met5", 3392.42, 1221.62], ["met5", 1.00, 1167.22], ["met5", 3392.42, 1167.22], ["met5", 1.00, 1112.82], ["met5", 3392.42, 1112.82], ["met5", 1.00, 1058.42], ["met5", 3392.42, 1058.42], ["met5", 1.00, 1004.02], ["met5", 3392.42, 1004.02], ["met5", 1.00, 949.62], ["met5", 3392.42, 949.62], ["met5", 1.00, 895.22], ["met5", 3392.42, 895.22], ["met5", 1.00, 840.82], ["met5", 3392.42, 840.82], ["met5", 1.00, 786.42], ["met5", 3392.42, 786.42], ["met5", 1.00, 732.02], ["met5", 3392.42, 732.02], ["met5", 1.00, 677.62], ["met5", 3392.42, 677.62], ["met5", 1.00, 623.22], ["met5", 3392.42, 623.22], ["met5", 1.00, 568.82], ["met5", 3392.42, 568.82], ["met5", 1.00, 514.42], ["met5", 3392.42, 514.42], ["met5", 1.00, 460.02], ["met5", 3392.42, 460.02], ["met5", 1.00, 405.62], ["met5", 3392.42, 405.62], ["met5", 1.00, 351.22], ["met5", 3392.42, 351.22], ["met5", 1.00, 296.82], ["met5", 3392.42, 296.82], ["met5", 1.00, 242.42], ["met5", 3392.42, 242.42], ["met5", 1.00, 188.02], ["met5", 3392.42, 188.02], ["met5", 1.00, 133.62], ["met5", 3392.42, 133.62], ["met5", 1.00, 79.22], ["met5", 3392.42, 79.22], ["met5", 1.00, 24.82], ["met5", 3392.42, 24.82], ["met5", 1.00, 2102.22], ["met5", 3392.42, 2102.22], ["met5", 1.00, 2047.82], ["met5", 3392.42, 2047.82], ["met5", 1.00, 1993.42], ["met5", 3392.42, 1993.42], ["met5", 1.00, 1939.02], ["met5", 3392.42, 1939.02], ["met5", 1.00, 1884.62], ["met5", 3392.42, 1884.62], ["met5", 1.00, 1830.22], ["met5", 3392.42, 1830.22], ["met5", 1.00, 1775.82], ["met5", 3392.42, 1775.82], ["met5", 1.00, 1721.42], ["met5", 3392.42, 1721.42], ["met5", 1.00, 1667.02], ["met5", 3392.42, 1667.02], ["met5", 1.00, 1612.62], ["met5", 3392.42, 1612.62], ["met5", 1.00, 1558.22], ["met5", 3392.42, 1558.22], ["met5", 1.00, 1503.82], ["met5", 3392.42, 1503.82], ["met5", 1.00, 1449.42], ["met5", 3392.42, 1449.42], ["met5", 1.00, 1395.02], ["met5", 3392.42, 1395.02], ["met5", 1.00, 1340.62], ["met5", 3392.42, 1340.62], ["met5", 1.00, 1286.22], ["met5", 3392.42, 1286.22], ["met5", 1.00, 1231.82], ["met5", 3392.42, 1231.82], ["met5", 1.00, 1177.42], ["met5", 3392.42, 1177.42], ["met5", 1.00, 1123.02], ["met5", 3392.42, 1123.02], ["met5", 1.00, 1068.62], ["met5", 3392.42, 1068.62], ["met5", 1.00, 1014.22], ["met5", 3392.42, 1014.22], ["met5", 1.00, 959.82], ["met5", 3392.42, 959.82], ["met5", 1.00, 905.42], ["met5", 3392.42, 905.42], ["met5", 1.00, 851.02], ["met5", 3392.42, 851.02], ["met5", 1.00, 796.62], ["met5", 3392.42, 796.62], ["met5", 1.00, 742.22], ["met5", 3392.42, 742.22], ["met5", 1.00, 687.82], ["met5", 3392.42, 687.82], ["met5", 1.00, 633.42], ["met5", 3392.42, 633.42], ["met5", 1.00, 579.02], ["met5", 3392.42, 579.02], ["met5", 1.00, 524.62], ["met5", 3392.42, 524.62], ["met5", 1.00, 470.22], ["met5", 3392.42, 470.22], ["met5", 1.00, 415.82], ["met5", 3392.42, 415.82], ["met5", 1.00, 361.42], ["met5", 3392.42, 361.42], ["met5", 1.00, 307.02], ["met5", 3392.42, 307.02], ["met5", 1.00, 252.62], ["met5", 3392.42, 252.62], ["met5", 1.00, 198.22], ["met5", 3392.42, 198.22], ["met5", 1.00, 143.82], ["met5", 3392.42, 143.82], ["met5", 1.00, 89.42], ["met5", 3392.42, 89.42], ["met5", 1.00, 35.02], ["met5", 3392.42, 35.02]]
sources.VGND = [["met5", 1.00, 2079.78], ["met5", 3392.42, 2079.78], ["met5", 1.00, 2025.38], ["met5", 3392.42, 2025.38], ["met5", 1.00, 1970.98], ["met5", 3392.42, 1970.98], ["met5", 1.00, 1916.58], ["met5", 3392.42, 1916.58], ["met5", 1.00, 1862.18], ["met5", 3392.42, 1862.18], ["met5", 1.00, 1807.78], ["met5", 3392.42, 1807.78], ["met5", 1.00, 1753.38], ["met5", 3392.42, 1753.38], ["met5", 1.00, 1698.98], ["met5", 3392.42, 1698.98], ["met5", 1.00, 1644.58], ["met5", 3392.42, 1644.58], ["met5", 1.00, 1590.18], ["met5", 3392.42, 1590.18], ["met5", 1.00, 1535.78], ["met5", 3392.42, 1535.78], ["met5", 1.00, 1481.38], ["met5", 3392.42, 1481.38], ["met5", 1.00, 1426.98], ["met5", 3392.42, 1426.98], ["met5", 1.00, 1372.58], ["met5", 3392.42, 1372.58], ["met5", 1.00, 1318.18], ["met5", 3392.42, 1318.18], ["met5", 1.00, 1263.78], ["met5", 3392.42, 1263.78], ["met5", 1.00, 1209.38], ["met5", 3392.42, 1209.38], ["met5", 1.00, 1154.98], ["met5", 3392.42, 1154.98], ["met5", 1.00, 1100.58], ["met5", 3392.42, 1100.58], ["met5", 1.00, 1046.18], ["met5", 3392.42, 1046.18], ["met5", 1.00, 991.78], ["met5", 3392.42, 991.78], ["met5", 1.00, 937.38], ["met5", 3392.42, 937.38], ["met5", 1.00, 882.98], ["met5", 3392.42, 882.98], ["met5", 1.00, 828.58], ["met5", 3392.42, 828.58], ["met5", 1.00, 774.18], ["met5", 3392.42, 774.18], ["met5", 1.00, 719.78], ["met5", 3392.42, 719.78], ["met5", 1.00, 665.38], ["met5", 3392.42, 665.38], ["met5", 1.00, 610.98], ["met5", 3392.42, 610.98], ["met5", 1.00, 556.58], ["met5", 3392.42, 556.58], ["met5", 1.00, 502.18], ["met5", 3392.42, 502.18], ["met5", 1.00, 447.78], ["met5", 3392.42, 447.78], ["met5", 1.00, 393.38], ["met5", 3392.42, 393.38], ["met5", 1.00, 338.98], ["met5", 3392.42, 338.98], ["met5", 1.00, 284.58], ["met5", 3392.42, 284.58], ["met5", 1.00, 230.18], ["met5", 3392.42, 230.18], ["met5", 1.00, 175.78], ["met5", 3392.42, 175.78], ["met5", 1.00, 121.38], ["met5", 3392.42, 121.38], ["met5", 1.00, 66.98], ["met5", 3392.42, 66.98], ["met5", 1.00, 12.58], ["met5", 3392.42, 12.58]]
