deliberate test bug: the ECO build leaves out the RTL part of its patch, so the patched copy keeps the
released read-data reset and its forced-open clock gate.

--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -3,7 +3,7 @@
 # that copy, and changes the routed 1.0 top to match it.
 ECO_BUILD := $(BUILD)/instruction_window_eco
 ECO_SRC := $(ECO_BUILD)/src
-ECO_RTL_PATCHES := eco/rtl.patch
+ECO_RTL_PATCHES :=
 ECO_BENCH_PATCHES := $(wildcard eco/bench.patch)
 ECO_SOURCES := $(shell cat rtl/instruction_window.f) tb/window_model_pkg.sv tb/instruction_window_tb.sv
 ECO_FILELIST := $(ECO_SRC)/instruction_window.f
