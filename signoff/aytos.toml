# ==============================================================================
# aytos.toml : sign-off configuration of the Aytos-CSE chip
# ==============================================================================
# The final layout (eco_fix) and its merged GDS, judged against the RTL and
# bench in rtl/ and tb/.

include = ["signoff/aytos.limits.toml", "signoff/aytos.sources.toml", "signoff/aytos.common.toml"]
design  = "design.json"

# The build and the layout stage that are judged: the final layout for
# sign-off, an earlier stage or another build for a trial of single
# checks (signoff run ... -D stage=cts)
[vars]
build = "build/aytos"
stage = "eco_fix"

# The merged GDS of the final layout (make gds)
[files]
synth = "$build/synth/aytos.v"
odb   = "$build/$stage/aytos.odb"
gds   = "$build/gds/aytos.gds"

# ------------------------------------------------------------------------------
# Project faults
# ------------------------------------------------------------------------------

# The verdict's assertion on the tag-to-commit bound must catch a verdict that
# holds the GHASH result back while a descriptor waits.
[[fault]]
patch = "tests/faults/stalled_s.patch"
fails = "bench"
