include = ["signoff/spike_fabric.limits.toml", "signoff/spike_fabric.budgets.toml"]
design = "designs/spike_fabric.json"

# The router's views come from its own flow. An early run may name another folder with
# -D router=FOLDER.
[vars]
router = "build/flow/spike_router/results/sky130hd/spike_router/base"
work = "build/flow/spike_fabric/results/sky130hd/spike_fabric/base"
# The layout after the second ECO round on the routed top; -D final=FOLDER names another.
final = "build/flow/spike_fabric/results/sky130hd/spike_fabric/eco2"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/spike_fabric/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "link_phy"
lef = "views/link_phy.lef"
lib = { ss_100C_1v60 = "views/link_phy_ss_100C_1v60.lib", tt_025C_1v80 = "views/link_phy_tt_025C_1v80.lib", ff_n40C_1v95 = "views/link_phy_ff_n40C_1v95.lib" }
model = ["tb/link_phy_model.sv"]

[[macro]]
name = "spike_router"
lef = "$router/spike_router.lef"
gds = "$router/6_final.gds"
lib = { slow = "$router/spike_router_slow.lib", typical = "$router/spike_router_typ.lib", fast = "$router/spike_router_fast.lib" }

# GENERATED VIEWS
# views/make_link_phy.py writes the PHY's views; 'make phy-views' builds them again to compare.
[[rebuilt]]
committed = "views/link_phy.lef"
built = "build/phy_views/link_phy.lef"

[[rebuilt]]
committed = "views/link_phy_*.lib"
built = "build/phy_views/link_phy_*.lib"

# LAYOUT
[files]
synth = "$work/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# SCAN
# The top's flops become scan flops after the floorplan and its four chains are stitched after
# global placement, each through the top's flops and then chain k of u_router0 to u_router3.
[[inserted]]
hold = { i_scan_en = 0, "u_router0/i_scan_in*" = 0 }
ports = ["i_scan_in*", "o_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL chains the routers from i_scan_in to o_scan_out, and the top's flops go in front of u_router0, whose scan inputs the routers read only in shift mode"

# INJECTION QUEUES
# Each inject merge holds its two sides' queues in one array, storage[side][entry] of 32-bit
# words. Synthesis flattens it to one index, so the netlist's flops are named storage[0][0] to
# storage[0][231] and their names do not name the RTL's bits. Matched by name, 124 of each
# merge's 128 side-0 bits differ and 4 find no partner; what they feed rests on the random runs.
[[retimed]]
registers = ["u_inject*.storage*"]
reason = "synthesis flattens each inject merge's two-dimensional queue array to one index, so its flops' names do not name the RTL's bits"

# STRUCTURE
# The slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0; and
# its registers are 32-bit words, so the two byte-offset bits of each address are not read
# (interface, AXI4-Lite slave).
[[allow]]
what = "constant_output"
names = ["o_axi_bresp[0]", "o_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10) only, so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["i_axi_araddr[0]", "i_axi_araddr[1]", "i_axi_awaddr[0]", "i_axi_awaddr[1]"]
reason = "the registers are 32-bit words addressed by bits 15:2; the byte-offset bits are not decoded"

# CROSSINGS
# The chip reset asserts asynchronously and leaves reset through the two-flop synchronizer of
# the specification (Reset). Shift mode holds every reset inactive and does not use it.
[[crossing]]
scheme = "reset"
from = ["i_rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spike_fabric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spike_fabric_shift.sdc"]

# POWER WINDOW
# The workload run prints the edges of its steady window, after the tables are written.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SUPPLY SOURCES
# Points on the met5 supply straps just inside the north and south edges, above and below the
# middle of every column, and on the north straps above the PHY.
sources.vccd1 = [["met5", 484.84, 1668.46], ["met5", 1413.12, 1668.46], ["met5", 2341.40, 1668.46],
                 ["met5", 3269.68, 1668.46], ["met5", 4664.56, 1668.46],
                 ["met5", 484.84, 5.94], ["met5", 1413.12, 5.94], ["met5", 2341.40, 5.94], ["met5", 3269.68, 5.94]]
sources.vssd1 = [["met5", 484.84, 1675.46], ["met5", 1413.12, 1675.46], ["met5", 2341.40, 1675.46],
                 ["met5", 3269.68, 1675.46], ["met5", 4664.56, 1675.46],
                 ["met5", 484.84, 12.94], ["met5", 1413.12, 12.94], ["met5", 2341.40, 12.94], ["met5", 3269.68, 12.94]]
