include = "signoff/lookup_bank.limits.toml"
design = "designs/lookup_bank.json"

[files]
synth = "build/lookup_bank/synth/netlist.v"
def = "build/lookup_bank/layout/6_final.def"
gds = "build/lookup_bank/layout/6_final.gds"


# Power is taken over the workload's measured window (both lanes busy, all hits), from the two figures that
# the workload run prints, at the default corner (TT).
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Release 1.3's power over that window, rounded up to the next mW (19.33 mW in the power run of release
# 1.3's layout; release 1.2's baseline over the same window is given in the specification, section Power).
[[goal]]
figure = "power_mw"
max = 20

# The bench allows twelve runs, which the earlier tests fill. The runs on resets at the ports stand in a
# second bench of the same top and files (the levels around this one among them), which the mutant and coverage checks count too.
[[extra_bench]]
top = "route_tb"
files = [
  "rtl/chunk_cam.sv",
  "rtl/chunk_fill.sv",
  "rtl/chunk_input.sv",
  "rtl/chunk_stage.sv",
  "rtl/fill_engine.sv",
  "rtl/fill_read_master.sv",
  "rtl/merge_file.sv",
  "rtl/merge_input.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_64x56.sv",
  "rtl/top_csr_clock.sv",
  "rtl/top_invalidate_control.sv",
  "rtl/top_north_port.sv",
  "rtl/top_register_file.sv",
  "rtl/top_register_port.sv",
  "rtl/top_reset_tree.sv",
  "rtl/top_result_fifo.sv",
  "rtl/top_result_return.sv",
  "rtl/top_round_robin.sv",
  "rtl/top_tenant_enables.sv",
  "rtl/top_tenant_table.sv",
  "rtl/waiter_store.sv",
  "rtl/waiter_walk.sv",
  "rtl/route_lookup.sv",
  "tb/models/fakeram7_64x28.v",
  "tb/models/fakeram7_256x32.v",
  "tb/route_model_pkg.sv",
  "tb/memory_slave.sv",
  "tb/route_tb.sv",
]
plusargs = ["+test=reset_results", "+test=reset_memory", "+test=reset_beats", "+test=reset_walk", "+test=chunk_flood"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/lookup_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lookup_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.020, 0.600]
output_ns = [-0.020, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.020, 4.0]
output_ns = [-0.020, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
