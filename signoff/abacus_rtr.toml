include = "signoff/abacus_rtr.limits.toml"
design = "design.json"

# The single-threaded timing audit of this block takes about 40 minutes alone, near the 60-minute
# time-out, and ran out at 60 minutes with a second sign-off on the machine. Twice the time-out.
patience = 2

# make's build folder of the block
[vars]
build = "build/abacus_rtr"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/ram/fakeram_256x64.sv"]

# runs of the cases in which a packet waited for ever at its output, or a reservation stopped the output's other
# channel, before the reservations were mended, beside the design runs, whose number the design check bounds
[[extra_bench]]
top = "abacus_rtr_tb"
files = ["tb/abacus_tb_pkg.sv", "tb/abacus_bench_pkg.sv", "tb/abacus_rtr_tb.sv"]
plusargs = ["+test=starve_same_input", "+test=starve_same_input_free", "+test=starve_blocked_channel", "+test=reserve_rotation",
    "+test=eject_slow", "+test=starve_slow_return", "+test=reserve_every_output",
    "+test=reserve_other_channel", "+test=inject_slow_return"]

# scan ports in functional mode, timed like a link port on the clock of their chain
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement, so the synthesized netlist has plain flops and scan outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request"]
reason = "register request from clk_reg, taken into clk_core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.busy", "u_regs.u_core.answer"]
reason = "busy and answer from clk_core, taken into clk_reg through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.hold_write", "u_regs.u_port.hold_addr", "u_regs.u_port.hold_wdata"]
reason = "request fields held on clk_reg while the request is high, copied on clk_core once the synchronized request is seen. At power-up this holds only while the core leaves reset after edge F2 of clk_reg, because until that edge the request flop keeps its power-up value and the fields are not yet held"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.answer_rdata"]
reason = "read data held on clk_core while the answer is high, loaded on clk_reg once the synchronized answer is seen. This holds only while a core reset lasts at least three clk_reg cycles, because a shorter one during a read can let the core reload the data while the register side loads it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so shift keeps the functional reset structure"

# bumps at a 50 um pitch for each rail, the two rails offset by 25 um, each on its M9 strap centre
[power]
sources.VDD = [
    ["M9", 12.5, 12.5], ["M9", 62.5, 12.5], ["M9", 112.5, 12.5], ["M9", 162.5, 12.5],
    ["M9", 212.5, 12.5], ["M9", 262.5, 12.5], ["M9", 312.5, 12.5], ["M9", 12.5, 62.5],
    ["M9", 62.5, 62.5], ["M9", 112.5, 62.5], ["M9", 162.5, 62.5], ["M9", 212.5, 62.5],
    ["M9", 262.5, 62.5], ["M9", 312.5, 62.5], ["M9", 12.5, 112.5], ["M9", 62.5, 112.5],
    ["M9", 112.5, 112.5], ["M9", 162.5, 112.5], ["M9", 12.5, 162.5], ["M9", 62.5, 162.5],
    ["M9", 112.5, 162.5], ["M9", 162.5, 162.5],
]
sources.VSS = [
    ["M9", 37.5, 37.5], ["M9", 87.5, 37.5], ["M9", 137.5, 37.5], ["M9", 187.5, 37.5],
    ["M9", 237.5, 37.5], ["M9", 287.5, 37.5], ["M9", 337.5, 37.5], ["M9", 37.5, 87.5],
    ["M9", 87.5, 87.5], ["M9", 137.5, 87.5], ["M9", 37.5, 137.5], ["M9", 87.5, 137.5],
    ["M9", 137.5, 137.5],
]
