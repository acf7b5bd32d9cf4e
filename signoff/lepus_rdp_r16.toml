include = ["signoff/lepus_rdp.limits.toml", "signoff/lepus_rdp.bumps.toml"]
name = "lepus_rdp-r16"
design = "designs/lepus_rdp_r16.json"

# eight partitions and 12,000 ports: every tool gets three times its usual time
patience = 3

# the top of release 1.6, laid out again from the RTL of all four changes on release 1.6's partition
[files]
synth = "build/lepus_rdp/synth/result/lepus_rdp.v"
def = "build/lepus_rdp/final.def"
gds = "build/lepus_rdp/final.gds"

# the clock networks' transition limit (Specification, Clocking)
[[mode]]
name = "func"
sdc = ["constraints/lepus_rdp.func.sdc"]
vars = { limit_clock_transition = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/lepus_rdp.shift.sdc"]
vars = { limit_clock_transition = "1" }

# drivers and loads of every port, and the budget of the ports that the specification names none
# for (scan and the resets' zero input delay); the locked entries above bind the analog, DFI and APB
# budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "rdp_subch"
lef = "build/rdp_subch/views/rdp_subch.lef"
gds = "build/rdp_subch/final.gds"
lib = { slow = "build/rdp_subch/views/rdp_subch_slow.lib", typical = "build/rdp_subch/views/rdp_subch_typical.lib", fast = "build/rdp_subch/views/rdp_subch_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_dfi_n", "rst_apb_n"]
modes = ["func"]
reason = "outside pins, each synchronized once in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*u_handshake.request*", "*u_handshake.acknowledge*", "u_subch*.sts_ready"]
reason = "four-phase handshake between clk_apb and clk_dfi, and each partition's ready level, which the APB half reads"

[[crossing]]
scheme = "qualified"
from = ["subch[*].u_handshake.dfi_address", "subch[*].u_handshake.dfi_wdata", "subch[*].u_handshake.dfi_write"]
reason = "request payload, loaded in the cycle the access starts and held until the acknowledge falls; the DFI half reads it only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["subch[*].u_handshake.held_error", "subch[*].u_handshake.held_rdata"]
to = ["u_apb_if.apb_pslverr", "u_apb_if.apb_prdata"]
reason = "answer held from before the acknowledge rises until the request falls; the APB half takes it only when its synchronized acknowledge is high"

# APB inputs that the interface does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are 32-bit words, so address bits 1..0 are ignored; protection is ignored (Interface, Top ports and Registers)"

# DFI command capture registers, clocked about 90 ps ahead of the mean at SS on a leaf of their own
# at each tap (Specification, Hold on port paths)
[[timing.offset]]
name = ["subch[*].u_decode.select_in*", "subch[*].u_decode.enable_in*"]
reason = "the decoders' DFI command capture registers are clocked ahead of the mean arrival on purpose, so that the port budget's derates leave their inputs hold without padding; their input paths keep over 200 ps of setup slack at the slow corner"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# outline of the frozen RTL (Specification, RTL freeze and outline)
[[goal]]
figure = "die_width_um"
min = 1782.37
max = 1782.39

[[goal]]
figure = "die_height_um"
min = 118.25
max = 118.27

# targets of the layout: clock slew and latency, hold at the fast corner and setup at the slow
# corner; the targets of skew and of placed cells are in the pending list
[[goal]]
figure = "clock_slew_ps"
max = 54

[[goal]]
figure = "clock_latency_ns"
max = 0.624

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.060
