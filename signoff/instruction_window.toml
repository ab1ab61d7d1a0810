include = ["signoff/instruction_window.limits.toml", "signoff/instruction_window.timing.toml"]
design = "designs/instruction_window.json"

[files]
synth = "build/instruction_window/synth/synth.v"
def = "build/instruction_window/final.def"
gds = "build/instruction_window/final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL's scan ports are only wired through"
