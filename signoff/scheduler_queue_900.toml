include = ["signoff/scheduler_queue_900.limits.toml", "signoff/scheduler_queue.timing.toml"]
design = "designs/scheduler_queue_900.json"


# MODES
# Each mode reads the grade's core period into the constraints.
[[mode]]
name = "func"
sdc = ["constraints/scheduler_queue.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/scheduler_queue.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

[files]
synth = "build/scheduler_queue/synth/synth.v"
def = "build/scheduler_queue/final.def"
gds = "build/scheduler_queue/final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the RTL's scan ports are only wired through"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized and registered from the top, so it has no reset synchronizer for test_mode to bypass; the port stays so that all six copies keep the scan interface of the top's plan"
