include = "signoff/tfm_engine.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/tfm_engine.v"
def = "$flow/final/tfm_engine.def"
gds = "$flow/final/tfm_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Faults in the STREAM_CAUSE logic of release 1.2, which the bench must catch
[[fault]]
patch = "tests/faults/cause_ignores_last_index.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cause_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cause_no_core_reset.patch"
fails = "bench"

# The extractor's first read stage kept through a core reset, which shows only after a core reset
# in the extraction and which the sign-off bench never makes
[[fault]]
name = "extract_valid_no_reset_unit"
patch = "tests/faults/extract_valid_no_reset.patch"
command = "make unit-surface"
says = "reset at offset"

[[fault]]
name = "extract_valid_no_reset_top"
patch = "tests/faults/extract_valid_no_reset.patch"
command = "make reset-phase3"
says = "BENCH FAIL"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously by the SoC and synchronized in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_core_sync.q", "u_reset_sync.u_apb_sync.q"]
reason = "each domain's synchronized reset state is passed to the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack", "u_regs.irq_level"]
reason = "four-phase request and acknowledge of the register access, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "loaded on the pclk edge that raises the request and held until the acknowledge is seen; the register file samples it two clk periods after the first clk edge that can take the request, and constraints/func.sdc bounds its paths to 1 ns, below those two periods"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "loaded on the clk edge that raises the acknowledge and held, through a core reset too, until the next access, which starts only after the request falls; the bridge samples it two pclk periods after the first pclk edge that can take the acknowledge"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]"]
reason = "registers are word aligned, and no register has a writable field in bits 30 to 25"
