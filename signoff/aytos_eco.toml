# ==============================================================================
# aytos_eco.toml : sign-off configuration for release 1.4 of the Aytos-CSE chip
# ==============================================================================
# The metal-only change on release 1.2's layout: status bits 19:16 read 1
# (eco/rtl.patch, with eco/bench.patch on the bench), made on spare gates,
# and each signal port's terminal on its pad pin's Metal5 rectangle
# (flow/eco_metal.tcl). The same limits as release 1.2 (signoff/aytos.toml),
# against the patched copy of the RTL and bench that make writes under the
# build folder (make eco-src), with the change's own [frozen] table and goals.

include = ["signoff/aytos.limits.toml", "signoff/aytos.sources.toml", "signoff/aytos.common.toml"]
name    = "aytos_eco"
design  = "build/aytos/eco_src/design.json"

[vars]
build = "build/aytos"
stage = "eco_metal"

# The synthesis netlist is the patched RTL's (make resynth); the layout's
# base was synthesized from rtl/.
[files]
synth = "$build/resynth/aytos.v"
odb   = "$build/$stage/aytos.odb"
gds   = "$build/gds/aytos.gds"

# ------------------------------------------------------------------------------
# What the change keeps
# ------------------------------------------------------------------------------
[frozen]
start  = "$build/eco_fix/aytos.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# The 58 signal ports, whose terminals move from TopMetal2 to Metal5 at the
# same place: pins prints each by its port name (runs/24_eco_trial.rst)
except = ["core_clk", "core_rst_n", "port_rst_n", "ring_clk", "ring_rst_n", "ring_sdi", "ring_sdo", "ring_upd",
          "rx_clk", "rx_data*", "rx_last", "rx_ready", "rx_valid", "scan_en", "scan_in*", "scan_out*", "test_mode",
          "tx_clk", "tx_data*", "tx_last", "tx_ready", "tx_valid"]
reason = "release 1.4 changes release 1.2's layout on Metal1 to Metal5 only, on spare gates; the excepted signal ports' terminals move from the top layer of their pad pins (TopMetal2) to the pins' Metal5 rectangles at the same places, and nothing else of theirs changes"

# ------------------------------------------------------------------------------
# The change's own targets
# ------------------------------------------------------------------------------
# No cell is added, removed, resized or moved: the spare gates are the base's.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The eight nets of the spare-gate change (runs/19_metal_change.rst): the
# update and shift nets that reach the spare gates (net13823 and
# u_core.u_ring.shift_q[15]), the two new nets between them and the register
# (eco_metal_shift_q16_n and _d), the two tie nets that the spare inputs
# left, _04028_, whose old wire lay over a new pin and was routed again, and
# _01293_, the old gate's output net, which was removed. The port terminals
# are no net's wiring and add none.
[[goal]]
figure = "nets_rerouted"
max    = 8

# ------------------------------------------------------------------------------
# Project faults
# ------------------------------------------------------------------------------

# The verdict's assertion on the tag-to-commit bound must catch a verdict that
# holds the GHASH result back while a descriptor waits; the copy of the RTL
# is made again from the patched rtl/.
[[fault]]
patch = "tests/faults/stalled_s.patch"
build = "make eco-src"
fails = "bench"

# The change's bench must fail on the RTL without the change: the copy is
# made with eco/bench.patch alone.
[[fault]]
name  = "unpatched_rtl"
build = "make eco-src-unpatched-rtl"
fails = "bench"
