# ==============================================================================
# aytos.toml : sign-off configuration for release 1.2 of the Aytos-CSE chip
# ==============================================================================
# The frozen design: release 1.2's layout (eco_fix), judged against the RTL
# and bench in rtl/ and tb/. The metal-only change on it (release 1.4) has
# its own configuration, signoff/aytos_eco.toml.

include = ["signoff/aytos.limits.toml", "signoff/aytos.sources.toml", "signoff/aytos.common.toml"]
design  = "design.json"

# The build and the layout stage that are judged: release 1.2's routed chip
# for sign-off, an earlier stage or another build for a trial of single
# checks (signoff run ... -D stage=cts)
[vars]
build = "build/aytos"
stage = "eco_fix"

# The GDS of release 1.2's layout (make base-gds)
[files]
synth = "$build/synth/aytos.v"
odb   = "$build/$stage/aytos.odb"
gds   = "$build/gds_base/aytos.gds"

# ------------------------------------------------------------------------------
# Project faults
# ------------------------------------------------------------------------------

# The verdict's assertion on the tag-to-commit bound must catch a verdict that
# holds the GHASH result back while a descriptor waits.
[[fault]]
patch = "tests/faults/stalled_s.patch"
fails = "bench"
