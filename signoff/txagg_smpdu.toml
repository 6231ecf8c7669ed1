# Release 1.1: single-MPDU PPDUs as S-MPDUs, made as an ECO on the routed database of release 1.0. The design is
# the patched copy of the sources (make smpdu-src), and the netlist for equivalence is the resynthesised patched RTL.
include = "signoff/txagg.limits.toml"
design = "build/smpdu/design.json"

[vars]
layout = "build/smpdu/final/txagg.def"

[files]
synth = "build/smpdu/synth/txagg.v"
def = "$layout"
gds = "build/smpdu/final/txagg.gds"

# the released layout, of which the ECO moves no cell
[frozen]
start = "build/final/txagg.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "gates and buffers of the old fan-in cones of the patched registers, which the new cones leave without loads and the ECO removes (build/smpdu/eco/removed.txt); the ECO resizes no cell"
except = [
  "_131766_",
  "_139399_",
  "_139401_",
  "_139400_",
  "_139429_",
  "_139441_",
  "_139440_",
  "_139517_",
  "_139516_",
  "_139533_",
  "_139535_",
  "_139536_",
  "_139539_",
  "_139554_",
  "_139556_",
  "_139557_",
  "_139624_",
  "_130235_",
  "_130234_",
  "_130227_",
  "_139627_",
  "_130274_",
  "_130265_",
  "_139628_",
  "_130278_",
  "_130277_",
  "_143626_",
  "_143627_",
  "_143860_",
  "_143891_",
  "_143890_",
  "_143889_",
  "_134125_",
  "_134086_",
  "_143457_",
  "_143456_",
  "_143450_",
  "_143464_",
  "_143460_",
  "_143459_",
  "_149395_",
  "_149394_",
  "_149368_",
  "_138616_",
  "_141658_",
  "_149377_",
  "rebuffer7015",
  "rebuffer7014",
  "_141726_",
  "_141716_",
  "_141713_",
  "_141714_",
  "_141715_",
  "_141717_",
  "_141718_",
  "_141720_",
  "_141719_",
  "_141725_",
  "_141721_",
  "_141722_",
  "_141723_",
  "_141724_",
  "_149624_",
  "_149625_",
  "_139439_",
  "_149727_",
  "_149728_",
  "_149729_",
  "_149730_",
  "_149731_",
  "_149612_",
  "_130276_",
  "_149732_",
  "_149613_",
  "_149611_",
  "_135893_",
  "_150318_",
  "_150317_",
  "_150284_",
  "_157462_",
  "_157448_",
  "hold20654",
  "_157461_",
  "_157460_",
  "_130911_",
  "rebuffer2556",
  "_139734_",
  "_139733_",
  "_142874_",
  "hold21216",
  "hold20402",
  "hold16807",
  "_150319_",
  "_140563_",
  "_140562_",
  "_150311_",
  "_150310_",
  "_140477_",
  "_150312_",
  "_140476_",
  "hold21283",
  "_139697_",
  "hold21285",
  "_131765_",
  "_131764_",
  "_131763_",
  "_131762_",
  "_131761_",
  "hold21286",
  "_139698_",
  "_139696_",
  "_139695_",
  "_139694_",
  "_116428_"
]

# the ECO's own bounds, derived in runs/r13_smpdu_eco.rst
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "nets_rerouted"
max = 900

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
sources.VDD = [
  ["M9", 20.980, 19.000],
  ["M9", 20.980, 25.000],
  ["M9", 20.980, 31.000],
  ["M9", 26.380, 19.000],
  ["M9", 26.380, 25.000],
  ["M9", 26.380, 31.000],
  ["M9", 31.780, 19.000],
  ["M9", 31.780, 25.000],
  ["M9", 31.780, 31.000],
  ["M9", 69.580, 19.000],
  ["M9", 69.580, 25.000],
  ["M9", 69.580, 31.000],
  ["M9", 74.980, 19.000],
  ["M9", 74.980, 25.000],
  ["M9", 74.980, 31.000],
  ["M9", 80.380, 19.000],
  ["M9", 80.380, 25.000],
  ["M9", 80.380, 31.000],
  ["M9", 118.180, 19.000],
  ["M9", 118.180, 25.000],
  ["M9", 118.180, 31.000],
  ["M9", 123.580, 19.000],
  ["M9", 123.580, 25.000],
  ["M9", 123.580, 31.000],
  ["M9", 128.980, 19.000],
  ["M9", 128.980, 25.000],
  ["M9", 128.980, 31.000],
  ["M9", 172.180, 19.000],
  ["M9", 172.180, 25.000],
  ["M9", 172.180, 31.000],
  ["M9", 177.580, 19.000],
  ["M9", 177.580, 25.000],
  ["M9", 177.580, 31.000],
  ["M9", 182.980, 19.000],
  ["M9", 182.980, 25.000],
  ["M9", 182.980, 31.000],
  ["M9", 220.780, 19.000],
  ["M9", 220.780, 25.000],
  ["M9", 220.780, 31.000],
  ["M9", 226.180, 19.000],
  ["M9", 226.180, 25.000],
  ["M9", 226.180, 31.000],
  ["M9", 231.580, 19.000],
  ["M9", 231.580, 25.000],
  ["M9", 231.580, 31.000],
  ["M9", 269.380, 19.000],
  ["M9", 269.380, 25.000],
  ["M9", 269.380, 31.000],
  ["M9", 274.780, 19.000],
  ["M9", 274.780, 25.000],
  ["M9", 274.780, 31.000],
  ["M9", 280.180, 19.000],
  ["M9", 280.180, 25.000],
  ["M9", 280.180, 31.000],
  ["M9", 20.980, 69.000],
  ["M9", 20.980, 75.000],
  ["M9", 20.980, 81.000],
  ["M9", 26.380, 69.000],
  ["M9", 26.380, 75.000],
  ["M9", 26.380, 81.000],
  ["M9", 31.780, 69.000],
  ["M9", 31.780, 75.000],
  ["M9", 31.780, 81.000],
  ["M9", 69.580, 69.000],
  ["M9", 69.580, 75.000],
  ["M9", 69.580, 81.000],
  ["M9", 74.980, 69.000],
  ["M9", 74.980, 75.000],
  ["M9", 74.980, 81.000],
  ["M9", 80.380, 69.000],
  ["M9", 80.380, 75.000],
  ["M9", 80.380, 81.000],
  ["M9", 118.180, 69.000],
  ["M9", 118.180, 75.000],
  ["M9", 118.180, 81.000],
  ["M9", 123.580, 69.000],
  ["M9", 123.580, 75.000],
  ["M9", 123.580, 81.000],
  ["M9", 128.980, 69.000],
  ["M9", 128.980, 75.000],
  ["M9", 128.980, 81.000],
  ["M9", 172.180, 69.000],
  ["M9", 172.180, 75.000],
  ["M9", 172.180, 81.000],
  ["M9", 177.580, 69.000],
  ["M9", 177.580, 75.000],
  ["M9", 177.580, 81.000],
  ["M9", 182.980, 69.000],
  ["M9", 182.980, 75.000],
  ["M9", 182.980, 81.000],
  ["M9", 220.780, 69.000],
  ["M9", 220.780, 75.000],
  ["M9", 220.780, 81.000],
  ["M9", 226.180, 69.000],
  ["M9", 226.180, 75.000],
  ["M9", 226.180, 81.000],
  ["M9", 231.580, 69.000],
  ["M9", 231.580, 75.000],
  ["M9", 231.580, 81.000],
  ["M9", 269.380, 69.000],
  ["M9", 269.380, 75.000],
  ["M9", 269.380, 81.000],
  ["M9", 274.780, 69.000],
  ["M9", 274.780, 75.000],
  ["M9", 274.780, 81.000],
  ["M9", 280.180, 69.000],
  ["M9", 280.180, 75.000],
  ["M9", 280.180, 81.000],
  ["M9", 20.980, 119.000],
  ["M9", 20.980, 125.000],
  ["M9", 20.980, 131.000],
  ["M9", 26.380, 119.000],
  ["M9", 26.380, 125.000],
  ["M9", 26.380, 131.000],
  ["M9", 31.780, 119.000],
  ["M9", 31.780, 125.000],
  ["M9", 31.780, 131.000],
  ["M9", 69.580, 119.000],
  ["M9", 69.580, 125.000],
  ["M9", 69.580, 131.000],
  ["M9", 74.980, 119.000],
  ["M9", 74.980, 125.000],
  ["M9", 74.980, 131.000],
  ["M9", 80.380, 119.000],
  ["M9", 80.380, 125.000],
  ["M9", 80.380, 131.000],
  ["M9", 118.180, 119.000],
  ["M9", 118.180, 125.000],
  ["M9", 118.180, 131.000],
  ["M9", 123.580, 119.000],
  ["M9", 123.580, 125.000],
  ["M9", 123.580, 131.000],
  ["M9", 128.980, 119.000],
  ["M9", 128.980, 125.000],
  ["M9", 128.980, 131.000],
  ["M9", 172.180, 119.000],
  ["M9", 172.180, 125.000],
  ["M9", 172.180, 131.000],
  ["M9", 177.580, 119.000],
  ["M9", 177.580, 125.000],
  ["M9", 177.580, 131.000],
  ["M9", 182.980, 119.000],
  ["M9", 182.980, 125.000],
  ["M9", 182.980, 131.000],
  ["M9", 220.780, 119.000],
  ["M9", 220.780, 125.000],
  ["M9", 220.780, 131.000],
  ["M9", 226.180, 119.000],
  ["M9", 226.180, 125.000],
  ["M9", 226.180, 131.000],
  ["M9", 231.580, 119.000],
  ["M9", 231.580, 125.000],
  ["M9", 231.580, 131.000],
  ["M9", 269.380, 119.000],
  ["M9", 269.380, 125.000],
  ["M9", 269.380, 131.000],
  ["M9", 274.780, 119.000],
  ["M9", 274.780, 125.000],
  ["M9", 274.780, 131.000],
  ["M9", 280.180, 119.000],
  ["M9", 280.180, 125.000],
  ["M9", 280.180, 131.000],
  ["M9", 20.980, 169.000],
  ["M9", 20.980, 175.000],
  ["M9", 20.980, 181.000],
  ["M9", 26.380, 169.000],
  ["M9", 26.380, 175.000],
  ["M9", 26.380, 181.000],
  ["M9", 31.780, 169.000],
  ["M9", 31.780, 175.000],
  ["M9", 31.780, 181.000],
  ["M9", 69.580, 169.000],
  ["M9", 69.580, 175.000],
  ["M9", 69.580, 181.000],
  ["M9", 74.980, 169.000],
  ["M9", 74.980, 175.000],
  ["M9", 74.980, 181.000],
  ["M9", 80.380, 169.000],
  ["M9", 80.380, 175.000],
  ["M9", 80.380, 181.000],
  ["M9", 118.180, 169.000],
  ["M9", 118.180, 175.000],
  ["M9", 118.180, 181.000],
  ["M9", 123.580, 169.000],
  ["M9", 123.580, 175.000],
  ["M9", 123.580, 181.000],
  ["M9", 128.980, 169.000],
  ["M9", 128.980, 175.000],
  ["M9", 128.980, 181.000],
  ["M9", 172.180, 169.000],
  ["M9", 172.180, 175.000],
  ["M9", 172.180, 181.000],
  ["M9", 177.580, 169.000],
  ["M9", 177.580, 175.000],
  ["M9", 177.580, 181.000],
  ["M9", 182.980, 169.000],
  ["M9", 182.980, 175.000],
  ["M9", 182.980, 181.000],
  ["M9", 220.780, 169.000],
  ["M9", 220.780, 175.000],
  ["M9", 220.780, 181.000],
  ["M9", 226.180, 169.000],
  ["M9", 226.180, 175.000],
  ["M9", 226.180, 181.000],
  ["M9", 231.580, 169.000],
  ["M9", 231.580, 175.000],
  ["M9", 231.580, 181.000],
  ["M9", 269.380, 169.000],
  ["M9", 269.380, 175.000],
  ["M9", 269.380, 181.000],
  ["M9", 274.780, 169.000],
  ["M9", 274.780, 175.000],
  ["M9", 274.780, 181.000],
  ["M9", 280.180, 169.000],
  ["M9", 280.180, 175.000],
  ["M9", 280.180, 181.000]
]
sources.VSS = [
  ["M9", 45.280, 19.000],
  ["M9", 45.280, 25.000],
  ["M9", 45.280, 31.000],
  ["M9", 50.680, 19.000],
  ["M9", 50.680, 25.000],
  ["M9", 50.680, 31.000],
  ["M9", 56.080, 19.000],
  ["M9", 56.080, 25.000],
  ["M9", 56.080, 31.000],
  ["M9", 93.880, 19.000],
  ["M9", 93.880, 25.000],
  ["M9", 93.880, 31.000],
  ["M9", 99.280, 19.000],
  ["M9", 99.280, 25.000],
  ["M9", 99.280, 31.000],
  ["M9", 104.680, 19.000],
  ["M9", 104.680, 25.000],
  ["M9", 104.680, 31.000],
  ["M9", 142.480, 19.000],
  ["M9", 142.480, 25.000],
  ["M9", 142.480, 31.000],
  ["M9", 147.880, 19.000],
  ["M9", 147.880, 25.000],
  ["M9", 147.880, 31.000],
  ["M9", 153.280, 19.000],
  ["M9", 153.280, 25.000],
  ["M9", 153.280, 31.000],
  ["M9", 196.480, 19.000],
  ["M9", 196.480, 25.000],
  ["M9", 196.480, 31.000],
  ["M9", 201.880, 19.000],
  ["M9", 201.880, 25.000],
  ["M9", 201.880, 31.000],
  ["M9", 207.280, 19.000],
  ["M9", 207.280, 25.000],
  ["M9", 207.280, 31.000],
  ["M9", 245.080, 19.000],
  ["M9", 245.080, 25.000],
  ["M9", 245.080, 31.000],
  ["M9", 250.480, 19.000],
  ["M9", 250.480, 25.000],
  ["M9", 250.480, 31.000],
  ["M9", 255.880, 19.000],
  ["M9", 255.880, 25.000],
  ["M9", 255.880, 31.000],
  ["M9", 293.680, 19.000],
  ["M9", 293.680, 25.000],
  ["M9", 293.680, 31.000],
  ["M9", 299.080, 19.000],
  ["M9", 299.080, 25.000],
  ["M9", 299.080, 31.000],
  ["M9", 304.480, 19.000],
  ["M9", 304.480, 25.000],
  ["M9", 304.480, 31.000],
  ["M9", 45.280, 69.000],
  ["M9", 45.280, 75.000],
  ["M9", 45.280, 81.000],
  ["M9", 50.680, 69.000],
  ["M9", 50.680, 75.000],
  ["M9", 50.680, 81.000],
  ["M9", 56.080, 69.000],
  ["M9", 56.080, 75.000],
  ["M9", 56.080, 81.000],
  ["M9", 93.880, 69.000],
  ["M9", 93.880, 75.000],
  ["M9", 93.880, 81.000],
  ["M9", 99.280, 69.000],
  ["M9", 99.280, 75.000],
  ["M9", 99.280, 81.000],
  ["M9", 104.680, 69.000],
  ["M9", 104.680, 75.000],
  ["M9", 104.680, 81.000],
  ["M9", 142.480, 69.000],
  ["M9", 142.480, 75.000],
  ["M9", 142.480, 81.000],
  ["M9", 147.880, 69.000],
  ["M9", 147.880, 75.000],
  ["M9", 147.880, 81.000],
  ["M9", 153.280, 69.000],
  ["M9", 153.280, 75.000],
  ["M9", 153.280, 81.000],
  ["M9", 196.480, 69.000],
  ["M9", 196.480, 75.000],
  ["M9", 196.480, 81.000],
  ["M9", 201.880, 69.000],
  ["M9", 201.880, 75.000],
  ["M9", 201.880, 81.000],
  ["M9", 207.280, 69.000],
  ["M9", 207.280, 75.000],
  ["M9", 207.280, 81.000],
  ["M9", 245.080, 69.000],
  ["M9", 245.080, 75.000],
  ["M9", 245.080, 81.000],
  ["M9", 250.480, 69.000],
  ["M9", 250.480, 75.000],
  ["M9", 250.480, 81.000],
  ["M9", 255.880, 69.000],
  ["M9", 255.880, 75.000],
  ["M9", 255.880, 81.000],
  ["M9", 293.680, 69.000],
  ["M9", 293.680, 75.000],
  ["M9", 293.680, 81.000],
  ["M9", 299.080, 69.000],
  ["M9", 299.080, 75.000],
  ["M9", 299.080, 81.000],
  ["M9", 304.480, 69.000],
  ["M9", 304.480, 75.000],
  ["M9", 304.480, 81.000],
  ["M9", 45.280, 119.000],
  ["M9", 45.280, 125.000],
  ["M9", 45.280, 131.000],
  ["M9", 50.680, 119.000],
  ["M9", 50.680, 125.000],
  ["M9", 50.680, 131.000],
  ["M9", 56.080, 119.000],
  ["M9", 56.080, 125.000],
  ["M9", 56.080, 131.000],
  ["M9", 93.880, 119.000],
  ["M9", 93.880, 125.000],
  ["M9", 93.880, 131.000],
  ["M9", 99.280, 119.000],
  ["M9", 99.280, 125.000],
  ["M9", 99.280, 131.000],
  ["M9", 104.680, 119.000],
  ["M9", 104.680, 125.000],
  ["M9", 104.680, 131.000],
  ["M9", 142.480, 119.000],
  ["M9", 142.480, 125.000],
  ["M9", 142.480, 131.000],
  ["M9", 147.880, 119.000],
  ["M9", 147.880, 125.000],
  ["M9", 147.880, 131.000],
  ["M9", 153.280, 119.000],
  ["M9", 153.280, 125.000],
  ["M9", 153.280, 131.000],
  ["M9", 196.480, 119.000],
  ["M9", 196.480, 125.000],
  ["M9", 196.480, 131.000],
  ["M9", 201.880, 119.000],
  ["M9", 201.880, 125.000],
  ["M9", 201.880, 131.000],
  ["M9", 207.280, 119.000],
  ["M9", 207.280, 125.000],
  ["M9", 207.280, 131.000],
  ["M9", 245.080, 119.000],
  ["M9", 245.080, 125.000],
  ["M9", 245.080, 131.000],
  ["M9", 250.480, 119.000],
  ["M9", 250.480, 125.000],
  ["M9", 250.480, 131.000],
  ["M9", 255.880, 119.000],
  ["M9", 255.880, 125.000],
  ["M9", 255.880, 131.000],
  ["M9", 293.680, 119.000],
  ["M9", 293.680, 125.000],
  ["M9", 293.680, 131.000],
  ["M9", 299.080, 119.000],
  ["M9", 299.080, 125.000],
  ["M9", 299.080, 131.000],
  ["M9", 304.480, 119.000],
  ["M9", 304.480, 125.000],
  ["M9", 304.480, 131.000],
  ["M9", 45.280, 169.000],
  ["M9", 45.280, 175.000],
  ["M9", 45.280, 181.000],
  ["M9", 50.680, 169.000],
  ["M9", 50.680, 175.000],
  ["M9", 50.680, 181.000],
  ["M9", 56.080, 169.000],
  ["M9", 56.080, 175.000],
  ["M9", 56.080, 181.000],
  ["M9", 93.880, 169.000],
  ["M9", 93.880, 175.000],
  ["M9", 93.880, 181.000],
  ["M9", 99.280, 169.000],
  ["M9", 99.280, 175.000],
  ["M9", 99.280, 181.000],
  ["M9", 104.680, 169.000],
  ["M9", 104.680, 175.000],
  ["M9", 104.680, 181.000],
  ["M9", 142.480, 169.000],
  ["M9", 142.480, 175.000],
  ["M9", 142.480, 181.000],
  ["M9", 147.880, 169.000],
  ["M9", 147.880, 175.000],
  ["M9", 147.880, 181.000],
  ["M9", 153.280, 169.000],
  ["M9", 153.280, 175.000],
  ["M9", 153.280, 181.000],
  ["M9", 196.480, 169.000],
  ["M9", 196.480, 175.000],
  ["M9", 196.480, 181.000],
  ["M9", 201.880, 169.000],
  ["M9", 201.880, 175.000],
  ["M9", 201.880, 181.000],
  ["M9", 207.280, 169.000],
  ["M9", 207.280, 175.000],
  ["M9", 207.280, 181.000],
  ["M9", 245.080, 169.000],
  ["M9", 245.080, 175.000],
  ["M9", 245.080, 181.000],
  ["M9", 250.480, 169.000],
  ["M9", 250.480, 175.000],
  ["M9", 250.480, 181.000],
  ["M9", 255.880, 169.000],
  ["M9", 255.880, 175.000],
  ["M9", 255.880, 181.000],
  ["M9", 293.680, 169.000],
  ["M9", 293.680, 175.000],
  ["M9", 293.680, 181.000],
  ["M9", 299.080, 169.000],
  ["M9", 299.080, 175.000],
  ["M9", 299.080, 181.000],
  ["M9", 304.480, 169.000],
  ["M9", 304.480, 175.000],
  ["M9", 304.480, 181.000]
]

# the new bench runs fail on the RTL of release 1.0
[[fault]]
name = "release_1_0_rtl_smpdu"
build = "cp rtl/*.sv build/smpdu/src/rtl/"
fails = "bench:run/test=smpdu,seed=11"

[[fault]]
name = "release_1_0_rtl_smpdu_reset"
build = "cp rtl/*.sv build/smpdu/src/rtl/"
fails = "bench:run/test=smpdu_reset,seed=12"

# bugs planted in the new logic by eco/mutate.py, each caught by the bench
[[fault]]
name = "any_count"
build = "python3 eco/mutate.py any_count"
fails = "bench"

[[fault]]
name = "count_two"
build = "python3 eco/mutate.py count_two"
fails = "bench"

[[fault]]
name = "reset_set"
build = "python3 eco/mutate.py reset_set"
fails = "bench"

[[fault]]
name = "read_zero"
build = "python3 eco/mutate.py read_zero"
fails = "bench"

[[fault]]
name = "crc_without_eof"
build = "python3 eco/mutate.py crc_without_eof"
fails = "bench"

[[fault]]
name = "radio_zero"
build = "python3 eco/mutate.py radio_zero"
fails = "bench"

[[fault]]
name = "cut_lost"
build = "python3 eco/mutate.py cut_lost"
fails = "bench"

[[fault]]
name = "word_kept"
build = "python3 eco/mutate.py word_kept"
fails = "bench"
