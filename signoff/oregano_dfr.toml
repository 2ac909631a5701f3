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
from = ["hs_req", "hs_ack"]
reason = "four-phase ring handshake, request into the core and acknowledge back, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["hs_write", "hs_addr", "hs_wdata", "hs_rdata", "hs_err"]
reason = "held handshake data, loaded only while request and acknowledge are both low"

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
sources.VPWR = [["met5", 1.00, 2091.68], ["met5", 3392.42, 2091.68], ["met5", 1.00, 2037.28], ["met5", 3392.42, 2037.28], ["met5", 1.00, 1982.88], ["met5", 3392.42, 1982.88], ["met5", 1.00, 1928.48], ["met5", 3392.42, 1928.48], ["met5", 1.00, 1874.08], ["met5", 3392.42, 1874.08], ["met5", 1.00, 1819.68], ["met5", 3392.42, 1819.68], ["met5", 1.00, 1765.28], ["met5", 3392.42, 1765.28], ["met5", 1.00, 1710.88], ["met5", 3392.42, 1710.88], ["met5", 1.00, 1656.48], ["met5", 3392.42, 1656.48], ["met5", 1.00, 1602.08], ["met5", 3392.42, 1602.08], ["met5", 1.00, 1547.68], ["met5", 3392.42, 1547.68], ["met5", 1.00, 1493.28], ["met5", 3392.42, 1493.28], ["met5", 1.00, 1438.88], ["met5", 3392.42, 1438.88], ["met5", 1.00, 1384.48], ["met5", 3392.42, 1384.48], ["met5", 1.00, 1330.08], ["met5", 3392.42, 1330.08], ["met5", 1.00, 1275.68], ["met5", 3392.42, 1275.68], ["met5", 1.00, 1221.28], ["met5", 3392.42, 1221.28], ["met5", 1.00, 1166.88], ["met5", 3392.42, 1166.88], ["met5", 1.00, 1112.48], ["met5", 3392.42, 1112.48], ["met5", 1.00, 1058.08], ["met5", 3392.42, 1058.08], ["met5", 1.00, 1003.68], ["met5", 3392.42, 1003.68], ["met5", 1.00, 949.28], ["met5", 3392.42, 949.28], ["met5", 1.00, 894.88], ["met5", 3392.42, 894.88], ["met5", 1.00, 840.48], ["met5", 3392.42, 840.48], ["met5", 1.00, 786.08], ["met5", 3392.42, 786.08], ["met5", 1.00, 731.68], ["met5", 3392.42, 731.68], ["met5", 1.00, 677.28], ["met5", 3392.42, 677.28], ["met5", 1.00, 622.88], ["met5", 3392.42, 622.88], ["met5", 1.00, 568.48], ["met5", 3392.42, 568.48], ["met5", 1.00, 514.08], ["met5", 3392.42, 514.08], ["met5", 1.00, 459.68], ["met5", 3392.42, 459.68], ["met5", 1.00, 405.28], ["met5", 3392.42, 405.28], ["met5", 1.00, 350.88], ["met5", 3392.42, 350.88], ["met5", 1.00, 296.48], ["met5", 3392.42, 296.48], ["met5", 1.00, 242.08], ["met5", 3392.42, 242.08], ["met5", 1.00, 187.68], ["met5", 3392.42, 187.68], ["met5", 1.00, 133.28], ["met5", 3392.42, 133.28], ["met5", 1.00, 78.88], ["met5", 3392.42, 78.88], ["met5", 1.00, 24.48], ["met5", 3392.42, 24.48]]
sources.VGND = [["met5", 1.00, 2118.88], ["met5", 3392.42, 2118.88], ["met5", 1.00, 2064.48], ["met5", 3392.42, 2064.48], ["met5", 1.00, 2010.08], ["met5", 3392.42, 2010.08], ["met5", 1.00, 1955.68], ["met5", 3392.42, 1955.68], ["met5", 1.00, 1901.28], ["met5", 3392.42, 1901.28], ["met5", 1.00, 1846.88], ["met5", 3392.42, 1846.88], ["met5", 1.00, 1792.48], ["met5", 3392.42, 1792.48], ["met5", 1.00, 1738.08], ["met5", 3392.42, 1738.08], ["met5", 1.00, 1683.68], ["met5", 3392.42, 1683.68], ["met5", 1.00, 1629.28], ["met5", 3392.42, 1629.28], ["met5", 1.00, 1574.88], ["met5", 3392.42, 1574.88], ["met5", 1.00, 1520.48], ["met5", 3392.42, 1520.48], ["met5", 1.00, 1466.08], ["met5", 3392.42, 1466.08], ["met5", 1.00, 1411.68], ["met5", 3392.42, 1411.68], ["met5", 1.00, 1357.28], ["met5", 3392.42, 1357.28], ["met5", 1.00, 1302.88], ["met5", 3392.42, 1302.88], ["met5", 1.00, 1248.48], ["met5", 3392.42, 1248.48], ["met5", 1.00, 1194.08], ["met5", 3392.42, 1194.08], ["met5", 1.00, 1139.68], ["met5", 3392.42, 1139.68], ["met5", 1.00, 1085.28], ["met5", 3392.42, 1085.28], ["met5", 1.00, 1030.88], ["met5", 3392.42, 1030.88], ["met5", 1.00, 976.48], ["met5", 3392.42, 976.48], ["met5", 1.00, 922.08], ["met5", 3392.42, 922.08], ["met5", 1.00, 867.68], ["met5", 3392.42, 867.68], ["met5", 1.00, 813.28], ["met5", 3392.42, 813.28], ["met5", 1.00, 758.88], ["met5", 3392.42, 758.88], ["met5", 1.00, 704.48], ["met5", 3392.42, 704.48], ["met5", 1.00, 650.08], ["met5", 3392.42, 650.08], ["met5", 1.00, 595.68], ["met5", 3392.42, 595.68], ["met5", 1.00, 541.28], ["met5", 3392.42, 541.28], ["met5", 1.00, 486.88], ["met5", 3392.42, 486.88], ["met5", 1.00, 432.48], ["met5", 3392.42, 432.48], ["met5", 1.00, 378.08], ["met5", 3392.42, 378.08], ["met5", 1.00, 323.68], ["met5", 3392.42, 323.68], ["met5", 1.00, 269.28], ["met5", 3392.42, 269.28], ["met5", 1.00, 214.88], ["met5", 3392.42, 214.88], ["met5", 1.00, 160.48], ["met5", 3392.42, 160.48], ["met5", 1.00, 106.08], ["met5", 3392.42, 106.08], ["met5", 1.00, 51.68], ["met5", 3392.42, 51.68]]
