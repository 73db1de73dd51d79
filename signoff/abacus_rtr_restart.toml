include = "signoff/abacus_rtr.limits.toml"
design = "$build/design.json"

# The single-threaded timing audit of this block takes about 40 minutes alone, near the 60-minute
# time-out, and ran out at 60 minutes with a second sign-off on the machine. Twice the time-out.
patience = 2

# the patched copy and the layout of the link restart ECO
[vars]
build = "build/abacus_rtr_restart"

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
model = ["$build/src/rtl/ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$build/src/rtl/ram/fakeram_256x64.sv"]

# restart runs of the patched bench, one router against neighbor models that restart its links
[[extra_bench]]
top = "abacus_rtr_tb"
files = ["$build/src/tb/abacus_tb_pkg.sv", "$build/src/tb/abacus_bench_pkg.sv", "$build/src/tb/abacus_rtr_tb.sv"]
plusargs = ["+test=neighbor_reset", "+test=both_reset", "+test=drain_reset", "+test=enable_held", "+test=cut_packet", "+test=restart_workload", "+test=model_traces"]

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

# against release 1.0's final layout, every cell of which stays where it was, but those the ECO removed
[frozen]
start = "build/abacus_rtr/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the link restart is a functional ECO on release 1.0's routed database, which adds cells and removes only the gates that the patch leaves without loads"
except = [
# cells that the ECO removed, written by make restart-frozen from its records
# registers that synthesis of the patched copy named anew, kept in their place under the new name
    "u_ej.ej_free$_SDFF_PP0_", "u_in_zp.drop$_DFF_P_", "u_in_zp.in_valid_q$_DFF_P_",
# gates and repair buffers left without loads once the patch reconnected their loads
    "_053806_", "_053810_", "_053826_", "_053832_", "_053935_", "_053936_",
    "_054007_", "_054013_", "_054014_", "_054052_", "_054055_", "_054056_",
    "_054057_", "_054058_", "_054059_", "_054060_", "_054061_", "_054062_",
    "_054063_", "_054064_", "_054065_", "_054066_", "_054486_", "_054488_",
    "_054490_", "_054562_", "_054563_", "_054564_", "_054565_", "_054566_",
    "_054567_", "_054568_", "_054569_", "_054570_", "_054571_", "_054572_",
    "_054573_", "_054581_", "_055002_", "_056069_", "_056680_", "_056690_",
    "_056729_", "_056766_", "_056825_", "_056984_", "_056989_", "_056994_",
    "_056995_", "_056996_", "_057006_", "_057018_", "_057030_", "_057299_",
    "_057300_", "_057301_", "_057302_", "_057303_", "_058085_", "_058086_",
    "_058087_", "_058196_", "_058203_", "_058443_", "_058893_", "_059048_",
    "_059280_", "_059508_", "_059509_", "_059531_", "_059600_", "_059604_",
    "_059605_", "_059606_", "_059607_", "_059608_", "_059612_", "_059617_",
    "_059621_", "_059622_", "_059623_", "_059624_", "_059625_", "_059626_",
    "_059627_", "_059628_", "_059629_", "_059633_", "_059634_", "_059635_",
    "_059636_", "_059637_", "_059708_", "_059710_", "_059725_", "_059759_",
    "_059763_", "_059764_", "_059768_", "_059769_", "_059771_", "_059772_",
    "_059776_", "_059777_", "_059779_", "_059780_", "_059781_", "_059783_",
    "_059784_", "_059785_", "_059787_", "_059788_", "_059789_", "_059791_",
    "_059792_", "_059794_", "_059796_", "_059798_", "_059800_", "_059802_",
    "_059804_", "_059806_", "_059808_", "_066680_", "_066681_", "_066682_",
    "_066690_", "_066691_", "_066692_", "_066698_", "_066699_", "_066700_",
    "_066720_", "_066721_", "_066722_", "_066723_", "_066724_", "_066725_",
    "_066731_", "_066732_", "_066733_", "_066743_", "_066744_", "_066745_",
    "_066747_", "_066748_", "_066749_", "_066855_", "_066856_", "_066861_",
    "_066862_", "_066864_", "_066865_", "_066867_", "_066868_", "_066870_",
    "_066871_", "_066875_", "_066876_", "_066884_", "_066885_", "_066893_",
    "_066894_", "_066901_", "_066902_", "_066904_", "_066910_", "_066918_",
    "_066921_", "_066923_", "_066924_", "_066926_", "_066927_", "_066929_",
    "_066930_", "_066932_", "_066933_", "_066935_", "_066936_", "_066937_",
    "_066938_", "_066939_", "_066940_", "_066941_", "_066942_", "_066943_",
    "_071214_", "_079405_", "_079406_", "_079415_", "_079416_", "_079418_",
    "_079425_", "_079426_", "_079435_", "_079436_", "_079438_", "_079445_",
    "_079446_", "_079455_", "_079456_", "_079458_", "_079465_", "_079466_",
    "_079475_", "_079476_", "_079478_", "_079485_", "_079486_", "_079495_",
    "_079496_", "_079498_", "_079505_", "_079506_", "_079515_", "_079516_",
    "_079518_", "_082246_", "_082247_", "_082322_", "_082323_", "_082464_",
    "_082466_", "_082467_", "_082469_", "_082470_", "_082471_", "_082804_",
    "_082805_", "_082939_", "_082941_", "_082943_", "_082944_", "_082947_",
    "_083360_", "_083361_", "_083362_", "_083363_", "_083364_", "_083818_",
    "_084705_", "_084707_", "_084836_", "_084852_", "_084856_", "_084860_",
    "_084864_", "_084868_", "hold20085", "hold20580", "hold21218", "hold22924",
    "load_slew18545", "rebuffer10004", "rebuffer1901", "rebuffer1903", "rebuffer1939", "rebuffer1940",
    "rebuffer1941", "rebuffer1942", "rebuffer1944", "rebuffer2294", "rebuffer2299", "rebuffer2300",
    "rebuffer2301", "rebuffer2302", "rebuffer2318", "rebuffer2319", "rebuffer2321", "rebuffer2322",
    "rebuffer2323", "rebuffer2324", "rebuffer2325", "rebuffer2326", "rebuffer2327", "rebuffer2329",
    "rebuffer2330", "rebuffer3957", "rebuffer3958", "rebuffer3959", "rebuffer3960", "rebuffer3962",
    "rebuffer3963", "rebuffer3964", "rebuffer3965", "rebuffer3977", "rebuffer3978", "rebuffer3979",
    "rebuffer3980", "rebuffer3981", "rebuffer3982", "rebuffer3983", "rebuffer3984", "rebuffer3985",
    "rebuffer3988", "rebuffer3999", "rebuffer4042", "rebuffer4043", "rebuffer4044", "rebuffer4045",
    "rebuffer4046", "rebuffer4047", "rebuffer4070", "rebuffer4072", "rebuffer4073", "rebuffer4075",
    "rebuffer4076", "rebuffer5187", "rebuffer5190", "rebuffer5192", "rebuffer5193", "rebuffer5194",
    "rebuffer5199", "rebuffer5200", "rebuffer5201", "rebuffer5203", "rebuffer5206", "rebuffer5207",
    "rebuffer5209", "rebuffer5210", "rebuffer5480", "rebuffer5481", "rebuffer5484", "rebuffer5486",
    "rebuffer5487", "rebuffer5488", "rebuffer5503", "rebuffer5506", "rebuffer5510", "rebuffer5523",
    "rebuffer5525", "rebuffer5526", "rebuffer5531", "rebuffer5532", "rebuffer5533", "rebuffer5545",
    "rebuffer5546", "rebuffer5551", "rebuffer5553", "rebuffer5583", "rebuffer5584", "rebuffer5585",
    "rebuffer5587", "rebuffer5590", "rebuffer5596", "rebuffer5597", "rebuffer5598", "rebuffer5601",
    "rebuffer5602", "rebuffer5603", "rebuffer5604", "rebuffer5605", "rebuffer6108", "rebuffer6141",
    "rebuffer6142", "rebuffer6148", "rebuffer6157", "rebuffer6188", "rebuffer6198", "rebuffer6203",
    "rebuffer6207", "rebuffer6736", "rebuffer6807", "rebuffer6809", "rebuffer6867", "rebuffer6870",
    "rebuffer7206", "rebuffer7207", "rebuffer7336", "rebuffer7337", "rebuffer8954", "rebuffer9356",
    "rebuffer9357", "rebuffer9358", "rebuffer9386", "remap10141", "remap9818",
# end of the cells that the ECO removed
]

# the patch synthesizes to about 2,100 new cells, and repair adds buffers on its new nets
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0
