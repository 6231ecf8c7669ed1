include = "signoff/txagg.limits.toml"
design = "design.json"

# the layout judged; -D layout=build/place/txagg.def serves the checks that need no routing
[vars]
layout = "build/final/txagg.def"

[files]
synth = "build/synth/txagg.v"
def = "$layout"
gds = "build/final/txagg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros of the kit, with the project's models of their pins
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after the first global placement"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every burst starts on a 16-byte beat, so the byte offset of the AXI address is zero"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "the manager issues no exclusive access, so EXOKAY never comes, and SLVERR and DECERR are both taken as an error by bit 1"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, clocked by the domain before, wherever a scan chain changes clock domain"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n", "rst_phy6_n", "rst_phy5_n", "rst_phy2_n", "rst_apb_n"]
modes = ["func"]
reason = "every reset port is asserted at any time and released through a two-flop synchronizer in each domain that it reaches"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held low in functional mode and high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray_q", "*.rd_gray_q"]
reason = "Gray-coded pointers of the fabric FIFO, the PHY FIFOs and the flop FIFOs between clk_core and clk_noc"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_*.sync_q", "g_phy_reset[*].u_rst_core_phy.sync_q", "g_phy_reset[*].u_rst_noc_phy.sync_q", "g_phy_reset[*].u_rst_phy.sync_q", "g_phy_reset[*].u_rst_phy_core.sync_q"]
reason = "the synchronized reset of one side of a FIFO, seen by the other side so that both pointers clear together"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.req_q", "u_regs.u_core.ack_q", "u_regs.u_core.irq*"]
reason = "request and acknowledge of the register handshake between clk_apb and clk_core, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["*.mem*", "*.side_mem*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.*", "u_regs.u_core.*"]
reason = "register and table words held steady between request and acknowledge of the handshake"

# supply feeds: a 16 um bump footprint on each rail every 50 um, fed at the M9 straps under it
[power]
mode = "func"
# written by scripts/bump_sources.tcl from the floorplan's M9 straps
sources.VDD = [["M9", 18.280, 19.000], ["M9", 18.280, 25.000], ["M9", 18.280, 31.000], ["M9", 29.080, 19.000], ["M9", 29.080, 25.000], ["M9", 29.080, 31.000], ["M9", 72.280, 19.000], ["M9", 72.280, 25.000], ["M9", 72.280, 31.000], ["M9", 126.280, 19.000], ["M9", 126.280, 25.000], ["M9", 126.280, 31.000], ["M9", 169.480, 19.000], ["M9", 169.480, 25.000], ["M9", 169.480, 31.000], ["M9", 180.280, 19.000], ["M9", 180.280, 25.000], ["M9", 180.280, 31.000], ["M9", 223.480, 19.000], ["M9", 223.480, 25.000], ["M9", 223.480, 31.000], ["M9", 277.480, 19.000], ["M9", 277.480, 25.000], ["M9", 277.480, 31.000], ["M9", 18.280, 69.000], ["M9", 18.280, 75.000], ["M9", 18.280, 81.000], ["M9", 29.080, 69.000], ["M9", 29.080, 75.000], ["M9", 29.080, 81.000], ["M9", 72.280, 69.000], ["M9", 72.280, 75.000], ["M9", 72.280, 81.000], ["M9", 126.280, 69.000], ["M9", 126.280, 75.000], ["M9", 126.280, 81.000], ["M9", 169.480, 69.000], ["M9", 169.480, 75.000], ["M9", 169.480, 81.000], ["M9", 180.280, 69.000], ["M9", 180.280, 75.000], ["M9", 180.280, 81.000], ["M9", 223.480, 69.000], ["M9", 223.480, 75.000], ["M9", 223.480, 81.000], ["M9", 277.480, 69.000], ["M9", 277.480, 75.000], ["M9", 277.480, 81.000], ["M9", 18.280, 119.000], ["M9", 18.280, 125.000], ["M9", 18.280, 131.000], ["M9", 29.080, 119.000], ["M9", 29.080, 125.000], ["M9", 29.080, 131.000], ["M9", 72.280, 119.000], ["M9", 72.280, 125.000], ["M9", 72.280, 131.000], ["M9", 126.280, 119.000], ["M9", 126.280, 125.000], ["M9", 126.280, 131.000], ["M9", 169.480, 119.000], ["M9", 169.480, 125.000], ["M9", 169.480, 131.000], ["M9", 180.280, 119.000], ["M9", 180.280, 125.000], ["M9", 180.280, 131.000], ["M9", 223.480, 119.000], ["M9", 223.480, 125.000], ["M9", 223.480, 131.000], ["M9", 277.480, 119.000], ["M9", 277.480, 125.000], ["M9", 277.480, 131.000], ["M9", 18.280, 169.000], ["M9", 18.280, 175.000], ["M9", 18.280, 181.000], ["M9", 29.080, 169.000], ["M9", 29.080, 175.000], ["M9", 29.080, 181.000], ["M9", 72.280, 169.000], ["M9", 72.280, 175.000], ["M9", 72.280, 181.000], ["M9", 126.280, 169.000], ["M9", 126.280, 175.000], ["M9", 126.280, 181.000], ["M9", 169.480, 169.000], ["M9", 169.480, 175.000], ["M9", 169.480, 181.000], ["M9", 180.280, 169.000], ["M9", 180.280, 175.000], ["M9", 180.280, 181.000], ["M9", 223.480, 169.000], ["M9", 223.480, 175.000], ["M9", 223.480, 181.000], ["M9", 277.480, 169.000], ["M9", 277.480, 175.000], ["M9", 277.480, 181.000]]
sources.VSS = [["M9", 45.280, 19.000], ["M9", 45.280, 25.000], ["M9", 45.280, 31.000], ["M9", 56.080, 19.000], ["M9", 56.080, 25.000], ["M9", 56.080, 31.000], ["M9", 99.280, 19.000], ["M9", 99.280, 25.000], ["M9", 99.280, 31.000], ["M9", 142.480, 19.000], ["M9", 142.480, 25.000], ["M9", 142.480, 31.000], ["M9", 153.280, 19.000], ["M9", 153.280, 25.000], ["M9", 153.280, 31.000], ["M9", 196.480, 19.000], ["M9", 196.480, 25.000], ["M9", 196.480, 31.000], ["M9", 207.280, 19.000], ["M9", 207.280, 25.000], ["M9", 207.280, 31.000], ["M9", 250.480, 19.000], ["M9", 250.480, 25.000], ["M9", 250.480, 31.000], ["M9", 293.680, 19.000], ["M9", 293.680, 25.000], ["M9", 293.680, 31.000], ["M9", 304.480, 19.000], ["M9", 304.480, 25.000], ["M9", 304.480, 31.000], ["M9", 45.280, 69.000], ["M9", 45.280, 75.000], ["M9", 45.280, 81.000], ["M9", 56.080, 69.000], ["M9", 56.080, 75.000], ["M9", 56.080, 81.000], ["M9", 99.280, 69.000], ["M9", 99.280, 75.000], ["M9", 99.280, 81.000], ["M9", 142.480, 69.000], ["M9", 142.480, 75.000], ["M9", 142.480, 81.000], ["M9", 153.280, 69.000], ["M9", 153.280, 75.000], ["M9", 153.280, 81.000], ["M9", 196.480, 69.000], ["M9", 196.480, 75.000], ["M9", 196.480, 81.000], ["M9", 207.280, 69.000], ["M9", 207.280, 75.000], ["M9", 207.280, 81.000], ["M9", 250.480, 69.000], ["M9", 250.480, 75.000], ["M9", 250.480, 81.000], ["M9", 293.680, 69.000], ["M9", 293.680, 75.000], ["M9", 293.680, 81.000], ["M9", 304.480, 69.000], ["M9", 304.480, 75.000], ["M9", 304.480, 81.000], ["M9", 45.280, 119.000], ["M9", 45.280, 125.000], ["M9", 45.280, 131.000], ["M9", 56.080, 119.000], ["M9", 56.080, 125.000], ["M9", 56.080, 131.000], ["M9", 99.280, 119.000], ["M9", 99.280, 125.000], ["M9", 99.280, 131.000], ["M9", 142.480, 119.000], ["M9", 142.480, 125.000], ["M9", 142.480, 131.000], ["M9", 153.280, 119.000], ["M9", 153.280, 125.000], ["M9", 153.280, 131.000], ["M9", 196.480, 119.000], ["M9", 196.480, 125.000], ["M9", 196.480, 131.000], ["M9", 207.280, 119.000], ["M9", 207.280, 125.000], ["M9", 207.280, 131.000], ["M9", 250.480, 119.000], ["M9", 250.480, 125.000], ["M9", 250.480, 131.000], ["M9", 293.680, 119.000], ["M9", 293.680, 125.000], ["M9", 293.680, 131.000], ["M9", 304.480, 119.000], ["M9", 304.480, 125.000], ["M9", 304.480, 131.000], ["M9", 45.280, 169.000], ["M9", 45.280, 175.000], ["M9", 45.280, 181.000], ["M9", 56.080, 169.000], ["M9", 56.080, 175.000], ["M9", 56.080, 181.000], ["M9", 99.280, 169.000], ["M9", 99.280, 175.000], ["M9", 99.280, 181.000], ["M9", 142.480, 169.000], ["M9", 142.480, 175.000], ["M9", 142.480, 181.000], ["M9", 153.280, 169.000], ["M9", 153.280, 175.000], ["M9", 153.280, 181.000], ["M9", 196.480, 169.000], ["M9", 196.480, 175.000], ["M9", 196.480, 181.000], ["M9", 207.280, 169.000], ["M9", 207.280, 175.000], ["M9", 207.280, 181.000], ["M9", 250.480, 169.000], ["M9", 250.480, 175.000], ["M9", 250.480, 181.000], ["M9", 293.680, 169.000], ["M9", 293.680, 175.000], ["M9", 293.680, 181.000], ["M9", 304.480, 169.000], ["M9", 304.480, 175.000], ["M9", 304.480, 181.000]]
