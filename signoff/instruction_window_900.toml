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
# The level check reads the partition's run at the same grade.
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

[[fault]]
patch = "tests/cases/core_reset/read_data_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/core_reset/taken_after_refusal.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/apb_reset/pready_in_reset.patch"
fails = "bench:run/test=apb_reset"
