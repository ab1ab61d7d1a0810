include = ["signoff/instruction_window_900.limits.toml", "signoff/instruction_window.timing.toml",
  "signoff/instruction_window.power.toml"]
design = "designs/instruction_window_900.json"


# MODES
# Each mode reads the grade's core period into the constraints.
[[mode]]
name = "func"
sdc = ["constraints/instruction_window.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/instruction_window.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

[files]
synth = "build/instruction_window/synth/synth.v"
def = "build/instruction_window_metal/final.def"
gds = "build/instruction_window_metal/final.gds"

[frozen]
start = "build/instruction_window/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the rehearsal of a metal-only ECO on the routed top puts one spare buffer of the band or a channel on a net, so every cell, filler and tap stays as placed and only connections and wires change"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit itself reroutes three nets: the split net, the new net and the cluster's tie net. The bound
# leaves room for seven more that the router may move beside them.
[[goal]]
figure = "nets_rerouted"
max = 10

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "scheduler_queue"
lef = "build/scheduler_queue/scheduler_queue.lef"
gds = "build/scheduler_queue/final.gds"
lib = { slow = "build/scheduler_queue/scheduler_queue_slow.lib", typical = "build/scheduler_queue/scheduler_queue_typical.lib", fast = "build/scheduler_queue/scheduler_queue_fast.lib" }
report = "build/signoff/scheduler_queue_900/report.json"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb", "apb_pprot"]
reason = "the APB port keeps the protocol's full signal set, and the interface ignores them: registers are word-addressed, every write is a full word and every access is allowed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL's scan ports are only wired through"

# The edit list leaves the spare buffer's output open, so the load's new net has no driver. The build
# redoes only the rehearsal's stage and takes the routed top and the partition's GDS as they are.
[[fault]]
patch = "tests/cases/metal_eco/buffer_output_open.patch"
build = "make -o build/instruction_window/final.odb -o build/scheduler_queue/final.gds metal-final"
needs = ["build/instruction_window/final.odb"]
fails = "structure:undriven"
