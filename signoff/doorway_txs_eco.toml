include = "signoff/doorway_txs_eco.limits.toml"
design = "eco/design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build/doorway_txs_eco"
frozen = "build/doorway_txs"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the per-packet overhead is an ECO on the signed-off database: the ports and their names, every pin's shape, the pins' edges and order, and the die and core outline stay as chip integration has them; logic, placement and routing change where the new cones are copied in"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after the clock tree; scan_en is 0 in functional mode"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0 (Doorway-TXS ports and registers, Ports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (Doorway-TXS ports and registers, Register port)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own clock domain by two synchronizers"
