include = "signoff/mapper_top.limits.toml"
design = "design.json"

[files]
synth = "build/mapper_top/synth.v"
odb = "build/mapper_top/final.odb"
gds = "build/mapper_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mapper_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mapper_top.sdc"]

[[macro]]
name = "mapper_port"
lef = "build/mapper_top/views/mapper_port.lef"
gds = "build/mapper_port/final.gds"
lib = { slow = "build/mapper_top/views/mapper_port_SS.lib", fast = "build/mapper_top/views/mapper_port_FF.lib", typical = "build/mapper_top/views/mapper_port_TT.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each domain by reset_sync"

# Budgets of the ports and modes that the specification's limits leave open: half the shift period in
# shift, and scan ports in func at half a period of their chain's clock (core chains the tighter).
[[timing.port]]
name = "client*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "line*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
