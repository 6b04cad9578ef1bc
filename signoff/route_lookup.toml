include = ["signoff/route_lookup.limits.toml", "signoff/route_lookup_$views.toml"]
design = "designs/route_lookup.json"

[vars]
views = "hardened"

[files]
synth = "build/route_lookup/synth/netlist.v"
def = "build/route_lookup/layout/6_final.def"
gds = "build/route_lookup/layout/6_final.gds"

# Power is taken over the workload's measured window (both lanes busy, all hits), from the two figures that
# the workload run prints, at the default corner (TT).
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Release 1.3's power over that window, rounded up to the next mW: 112.85 mW for the whole engine in the
# power run of release 1.3's first complete top layout, which does not yet meet setup (record r23), with
# each partition at the figure of its own sign-off.
[[goal]]
figure = "power_mw"
max = 113

# The bench allows twelve runs, which the earlier tests fill. The runs on resets at the ports stand in a
# second bench of the same top and files, which the mutant and coverage checks count too.
[[extra_bench]]
top = "route_tb"
files = ["tb/route_model_pkg.sv", "tb/memory_slave.sv", "tb/route_tb.sv"]
plusargs = ["+test=reset_results", "+test=reset_memory", "+test=reset_beats", "+test=reset_walk", "+test=chunk_flood"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/route_lookup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/route_lookup_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "constant_output"
names = ["mem_arburst", "mem_arcache", "mem_arprot", "mem_arlen[7]", "mem_arlen[6]", "mem_arlen[5]"]
reason = "the read master issues only INCR bursts, cacheable and modifiable, unprivileged and secure, of 1 or 32 beats"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_awprot*", "csr_arprot*", "csr_wstrb*"]
reason = "AXI4-Lite inputs that the register port ignores by its interface: registers are 32-bit words, so address bits 1:0 are unused, every write is a full word (no byte strobes), and the protection attributes do not change any access"
