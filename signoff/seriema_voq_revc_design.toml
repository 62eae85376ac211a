# MACROS
# The register files are the kit's, with models of our own (the kit's have the wrong ports). Sign-off reads
# the run-time copy of their Liberty without the placeholder internal power and leakage (make macro-lib),
# as the typical view only, as the kit ships it.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { typical = "build/flow/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib = { typical = "build/flow/lib/fakeregfile_64x64.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_revc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
# Reset pins, each into the two-flop synchronizer of its reset_sync.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized for assertion and release in its own domain"

# In shift the synchronizer flops take their scan inputs, so the reset pins reach no flop.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["shift"]
reason = "scan shift selects the chains' scan inputs; the reset pins are sampled in functional mode only"

# Bridge qualifiers, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req*", "u_ahb.u_core_rst_sync.sync_stage2*"]
reason = "bridge request and the echo of the core reset, from hclk to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_ack*", "u_regs.bridge_rst*"]
reason = "bridge acknowledge and the core reset as shown to the AHB side, from clk_core to hclk"

# Data held by the bridge while its qualifier is high.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr*", "u_ahb.bridge_write*", "u_ahb.bridge_wdata*"]
reason = "address, direction and write data are held while bridge_req is high and read only on its synchronized copy"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata*"]
reason = "read data is held while bridge_ack is high and loaded into hrdata only on its synchronized copy"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched into eight chains after the first global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite inputs that the slave ignores: bursts, protection and locking have no effect, and htrans[1] alone tells a transfer"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "write data bits that no register field holds; such bits are ignored on writes (interface specification, Registers)"

# POWER
# Sources: the bump model in signoff/bumps_revc.toml, generated from the final DEF by scripts/bumps.tcl (make bumps)
# and committed; make check-bumps compares it with a fresh one.
[power]
workload = "test=workload,seed=1"
